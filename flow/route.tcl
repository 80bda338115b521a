# ---------------------------------------------------------------
# route.tcl    Routing, repair on extraction, Vt recovery, fill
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
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]

# ===============================================================
# Constraints
# ===============================================================

# The hold margin is added to the constraints' hold uncertainty.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set file [open $::env(FLOW_SDC)]
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} [read $file] -> uncertainty]} {
    error "route: $::env(FLOW_SDC) sets no hold uncertainty"
  }
  close $file
  set_clock_uncertainty -hold [expr {$uncertainty + $::hold_margin}] [all_clocks]
}

read_constraints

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

# Design and hold repair take LVT and RVT cells only. Setup repair may
# still choose SLVT, and the Vt recovery below takes back what it can.
set_dont_use $slvt_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $route_setup_margin
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_repair_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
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

proc route_details {} {
  detailed_route \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -output_drc           $::build_dir/route_drc.rpt \
    -verbose 0
}

route_details

# ===============================================================
# Extraction
# ===============================================================

# The routed layout is extracted as sign-off extracts it: by OpenROAD's
# extractor, in a session of its own on a DEF, with the kit's rules and
# cut resistances. The layout tool's own extractor reads about a tenth
# more wire capacitance and no cut resistance. Both corners share the
# one set of rules.
proc extract {} {
  set def  $::build_dir/5_route.extract.def
  set spef $::build_dir/5_route.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -no_splash -threads $::thread_count -exit flow/extract.tcl > $::build_dir/5_route.extract.log 2>@1
  file delete $def
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Scan enable switches between shift and capture, although each mode holds
# it constant, and the timer computes no slew behind a constant. Limits are
# therefore counted, and its tree repaired, with the case analysis lifted.
proc scan_ports {} {
  return [get_ports {scan_en scan_mode}]
}

proc limit_violations {} {
  unset_case_analysis [scan_ports]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                     + [sta::max_fanout_violation_count]}]
  read_constraints
  return $count
}

proc report_extracted {label} {
  puts "route: $label (extracted parasitics)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "route: [limit_violations] slew, capacitance and fanout violations"
}

extract
report_extracted "after detailed route"

# ===============================================================
# Repair on extracted parasitics
# ===============================================================

# Pins, masters and places of every net's cells, to find the nets that a
# repair changed.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                       [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Each round repairs on the extracted routes, destroys the wires of the
# nets that changed, routes them again and extracts afresh.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set hold_slack [sta::worst_slack -min]
  set violations [limit_violations]
  if {$violations == 0 && $hold_slack >= 0 && [sta::worst_slack -max] >= $route_setup_margin} {
    break
  }
  puts "route: repair round $round"
  set before [net_pins]
  global_route -start_incremental

  unset_case_analysis [scan_ports]
  set_dont_use $slvt_cells
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_constraints
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $route_setup_margin
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_repair_margin
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  detailed_placement
  check_placement

  set changed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "route: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
  route_details
  extract
  report_extracted "after repair round $round"
}

# ===============================================================
# Vt recovery
# ===============================================================

# SLVT cells with setup slack to spare take their LVT twin, whose
# footprint and pins are the same, so no wire changes. Each step swaps
# every cell over its threshold; cells that then fall under the floor go
# back. A cell's slack is the worst at its outputs and at the drivers of
# its inputs, because a swap also changes the load on those drivers.
# Clock cells keep their flavor.
proc cell_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      if {[sta::is_clock $pin]} {
        return -1e30
      }
      set timed [list $pin]
    } else {
      set timed [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach timed_pin $timed {
      set pin_slack [get_property $timed_pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
  }
  return $slack
}

set recovery_floor [expr {min($vt_recovery_margin, [sta::worst_slack -max])}]
set recovered 0
foreach threshold $vt_recovery_steps {
  set swapped {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set twin   [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {$twin eq "NULL" || [cell_slack $cell] < $threshold} {
      continue
    }
    $inst swapMaster $twin
    lappend swapped [list $cell $inst $master]
  }
  for {set pass 0} {$pass < 6 && [sta::worst_slack -max] < $recovery_floor} {incr pass} {
    set kept {}
    foreach entry $swapped {
      lassign $entry cell inst master
      if {[cell_slack $cell] < $recovery_floor} {
        $inst swapMaster $master
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  if {[sta::worst_slack -max] < $recovery_floor} {
    foreach entry $swapped {
      lassign $entry cell inst master
      $inst swapMaster $master
    }
    set swapped {}
  }
  incr recovered [llength $swapped]
  puts [format "route: Vt recovery above %s ps kept %d swaps, worst setup slack %.2f ps" \
          $threshold [llength $swapped] [sta::worst_slack -max]]
}
puts "route: $recovered SLVT cells swapped to LVT"
report_extracted "after Vt recovery"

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

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
unset_case_analysis [scan_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_constraints
report_design_area

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
