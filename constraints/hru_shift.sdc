# ---------------------------------------------------------------
# hru_shift.sdc    Scan shift mode constraints
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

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

# Shift mode selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test controls on.
set_case_analysis 1 [get_ports scan_mode]

# ===============================================================
# Drivers and loads
# ===============================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

set half_period 2500

# ===============================================================
# Ports on clk
# ===============================================================

set core_inputs [get_ports {in_valid in_sof in_eol in_eof in_r[*] in_g[*] in_b[*] in_w[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_valid out_sof out_eol out_eof out_r[*] out_g[*] out_b[*] out_w[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max $half_period $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# ===============================================================
# Ports on pclk
# ===============================================================

set bus_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[15]}]
set bus_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[15]}]
set bus_clock [at_mean_arrival pclk]

set_input_delay  {*}$bus_clock -max $half_period $bus_inputs
set_input_delay  {*}$bus_clock -min 0            $bus_inputs
set_output_delay {*}$bus_clock -max $half_period $bus_outputs
set_output_delay {*}$bus_clock -min 0            $bus_outputs

# ===============================================================
# Resets
# ===============================================================

# rst_n and presetn are asynchronous and reach only their reset
# synchronizers, so they get a delay bound in place of a port budget.
set_max_delay $half_period -from [get_ports {rst_n presetn}]

# ===============================================================
# Crossings between clk and pclk
# ===============================================================

set crossing_bound $half_period

# The two clocks stay asynchronous in shift. Crossings pass a two-flop
# synchronizer or carry data held by the handshake, so the wire is
# bounded to half a shift period and its hold check is not meaningful.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
