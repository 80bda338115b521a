# ---------------------------------------------------------------
# settings.tcl    Layout settings of the hru level by stage
# ---------------------------------------------------------------

# ===============================================================
# Design and kit
# ===============================================================

set design            hru
set build_dir         [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/hru"}]
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set thread_count      [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master       fakeram7_256x256
set sram_lef          $platform_dir/lef/$sram_master.lef
set sram_lib          $platform_dir/lib/NLDM/$sram_master.lib

# slow and fast corners, LVT first so that it gives flops and clock
# buffers; the SRAM has one typical view, which both corners take
foreach {corner tag} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend ${corner}_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2\[12\]????.lib*]
    }
    lappend ${corner}_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2\[12\]????.lib*]
  }
  lappend ${corner}_libs $sram_lib
}

set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# ===============================================================
# Floorplan
# ===============================================================

set core_utilization  0.62
set core_aspect       1.25

# The outline was sized once, at RTL freeze, from the frozen netlist
# (41,385.7 um2 of instances over 0.62, aspect 1.25). Later netlists keep it.
set core_width        231.066
set core_rows         1070
set core_margin       1.08
set site_name         asap7sc7p5t
set site_width        0.054
set row_height        0.27

# ten line SRAMs in two rows of five; columns from west to east
set sram_columns      5
set sram_pin_side     {east west west east west}
set sram_north_half   lo
set sram_south_half   hi

# channels beside the SRAM pin edges
set channel_min_row   14.0
set macro_halo        1.08

# pins
set pin_layer_side    M4
set pin_layer_bottom  M5
set pin_pitch         0.384
set pin_track_offset  0.012
set pin_track_pitch   0.048

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ===============================================================
# Scan
# ===============================================================

set scan_chains_clk   15
set scan_chains_pclk  1
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_inputs      {rst_n presetn}
set scan_strip_width  10.0

# ===============================================================
# Power grid
# ===============================================================

set power_net         VDD
set ground_net        VSS
set rail_layers       {M1 M2}
set rail_width        0.018
set strap_width       {M8 0.1  M9 1.6}
set strap_pitch       {M8 10.8 M9 5.4}
set strap_offset      {M8 5.4}
set m9_pitch_limit    6.0
set strap_fingers     6
set stack_columns     4
set rail_end_reach    4.8
set supply_keepout    6.0
set channel_keepout   1.2
set cut_pitch         0.114

# ===============================================================
# Placement
# ===============================================================

set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set place_density     0.70
set slew_margin       10
set cap_margin        10
set setup_margin      0

# ===============================================================
# Clock tree
# ===============================================================

set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_feed_buffer BUFx4_ASAP7_75t_L
set clock_cluster_size 24
set sram_leaf_reach   20.0

# SRAM gate feeds tried, and the wire estimate that ranks them, in ps
# per um and per um squared, fitted on trial feeds
set sram_feed_trials  40
set sram_feed_wire    {0.7 0.004}

# The flow extracts as sign-off does. Its timer read hold and setup under
# 1 ps better than sign-off's at every register and SRAM pin, and the
# margins cover that. Port registers read hold up to 1.1 ps better, since
# a session of both corners counts their input delays from another
# reference register.
set hold_margin       1

# At a margin of zero or more the hold repair also pads every end that
# meets hold narrowly, which no check asks for. It therefore runs just
# under zero, and the hold margin is added to the clocks' uncertainty.
set hold_repair_margin -0.01

# ===============================================================
# Routing and fill
# ===============================================================

set route_adjustment  {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set route_bottom      M2
set route_top         M7
set route_slack_floor 20
set route_setup_margin 1
set route_repair_rounds 2
set vt_recovery_margin 15
set vt_recovery_steps {100 60 40 25}

# resistance of one cut in ohms, the kit's via values, which sign-off
# extracts with
set cut_resistance    {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
