# ---------------------------------------------------------------
# place.tcl    Global placement, scan chains, repair, legalization
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/2_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===============================================================
# Global placement
# ===============================================================

global_placement -timing_driven -routability_driven -density $place_density

# ===============================================================
# Scan chains
# ===============================================================

source flow/scan.tcl
scan_stitch_chains

# ===============================================================
# Repair at SS
# ===============================================================

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
check_placement

# ===============================================================
# Reports
# ===============================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_wns
report_tns
report_design_area

write_db  $build_dir/3_place.odb
write_def $build_dir/placed.def
