# ---------------------------------------------------------------
# settings.tcl    Layout settings of the hru level by stage
# ---------------------------------------------------------------

# ===============================================================
# Design and kit
# ===============================================================

set design            hru
set build_dir         build/hru
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set thread_count      [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 6}]

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master       fakeram7_256x256
set sram_lef          $platform_dir/lef/$sram_master.lef
set sram_lib          $platform_dir/lib/NLDM/$sram_master.lib

# slow corner, LVT first so that it gives flops and clock buffers
set slow_libs         {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $sram_lib

set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# ===============================================================
# Floorplan
# ===============================================================

set core_utilization  0.62
set core_aspect       1.25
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
set rail_layer        M1
set rail_width        0.018
set strap_width       {M9 1.6}
set strap_pitch       {M9 21.6}
set strap_spacing     {M9 9.2}
set strap_offset      {M9 5.4}
set supply_keepout    5.0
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
