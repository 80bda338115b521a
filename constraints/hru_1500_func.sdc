# ---------------------------------------------------------------
# hru_1500_func.sdc    Functional mode constraints of the 1.5 GHz grade
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

# The grade's core clock, 1.50 GHz at SS. Every bound below that stands
# at one core period (the reset inputs and the crossing bound) is this
# period, so that its reason stays true.
create_clock -name clk  -period 666   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===============================================================
# Derates
# ===============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line-store SRAMs have a typical view only, so they take twice the
# derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ===============================================================
# Mode
# ===============================================================

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test controls off.
set_case_analysis 0 [get_ports scan_mode]

# ===============================================================
# Drivers and loads
# ===============================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ===============================================================
# Pixel interfaces (clk)
# ===============================================================

set pixel_inputs [get_ports {in_valid in_sof in_eol in_eof in_r[*] in_g[*] in_b[*] in_w[*] out_ready}]
set pixel_outputs [get_ports {in_ready out_valid out_sof out_eol out_eof out_r[*] out_g[*] out_b[*] out_w[*]}]
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 320 $pixel_inputs
set_input_delay  {*}$core_clock -min 0   $pixel_inputs
set_output_delay {*}$core_clock -max 285 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

# ===============================================================
# APB (pclk)
# ===============================================================

set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set bus_clock [at_mean_arrival pclk]

set_input_delay  {*}$bus_clock -max 5000 $apb_inputs
set_input_delay  {*}$bus_clock -min 0    $apb_inputs
set_output_delay {*}$bus_clock -max 5000 $apb_outputs
set_output_delay {*}$bus_clock -min 0    $apb_outputs

# ===============================================================
# Scan ports
# ===============================================================

# Chains 0 to 14 shift on clk and chain 15 on pclk. The ports carry no
# function here but keep the pixel budgets, so no path is left open.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 320 $scan_core_inputs
set_input_delay  {*}$core_clock -min 0   $scan_core_inputs
set_output_delay {*}$core_clock -max 285 $scan_core_outputs
set_output_delay {*}$core_clock -min 0   $scan_core_outputs

set_input_delay  {*}$bus_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$bus_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0    [get_ports {scan_out[15]}]

# ===============================================================
# Resets
# ===============================================================

# rst_n and presetn are asynchronous and reach only their reset
# synchronizers, so they get a delay bound of one core period in place of
# a port budget.
set_max_delay 666 -from [get_ports {rst_n presetn}]

# ===============================================================
# Crossings between clk and pclk
# ===============================================================

set crossing_bound 666

# clk and pclk are asynchronous. Every crossing passes a two-flop
# synchronizer or is data held stable by the handshake, so the wire is
# bounded to one core period and its hold check is not meaningful.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
