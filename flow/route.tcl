# ---------------------------------------------------------------
# route.tcl    Global and detailed routing, fill, final views
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/4_cts.odb

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ===============================================================
# Global route
# ===============================================================

# M2 carries the cells' pin access and most short nets, so it keeps
# half its tracks in reserve. The upper layers carry the SRAM escapes
# over the macros and need most of theirs.
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ===============================================================
# Repair on global routes
# ===============================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# ===============================================================
# Detailed route
# ===============================================================

# Global routing stops on overflow by itself. A layout that still
# misses setup by more than the floor is not worth a detailed route.
if {[sta::worst_slack -max] < -$route_slack_floor} {
  error [format "route: worst setup slack %.1f ps, under -%s ps, so no detailed route" \
           [sta::worst_slack -max] $route_slack_floor]
}

detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -output_drc           $build_dir/route_drc.rpt \
  -verbose 0
write_db $build_dir/5_route.odb

# ===============================================================
# Fill and supply pins
# ===============================================================

filler_placement $filler_cells
global_connect
check_placement

# ===============================================================
# Reports
# ===============================================================

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "route: after detailed route (global route parasitics)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
