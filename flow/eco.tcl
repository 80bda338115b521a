# ---------------------------------------------------------------
# eco.tcl    ECO 1 on the routed layout of release 1.0
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set eco_dir    $::env(ECO_DIR)
set eco_sdc    $::env(ECO_SDC)
set start_odb  $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)

# A start net that the patch taps with less setup slack than this gets a
# buffer of its own for the new loads.
set eco_isolate_slack 100.0

# Repair aims above the release's flow margin, so that the new paths do
# not become the block's worst and the stage balance of the release holds.
set eco_setup_margin 10.0

read_db $start_odb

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
set dbu   [$block getDbUnitsPerMicron]
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]

# ===============================================================
# Constraints
# ===============================================================

# The ECO's constraints are the release's with the clock-path slew limit
# added. The hold margin goes into the hold uncertainty, as in the flow.
proc read_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::eco_sdc {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set file [open [lindex $::eco_sdc 0]]
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} [read $file] -> uncertainty]} {
    error "eco: [lindex $::eco_sdc 0] sets no hold uncertainty"
  }
  close $file
  set_clock_uncertainty -hold [expr {$uncertainty + $::hold_margin}] [all_clocks]
}

read_constraints
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

# ===============================================================
# Start
# ===============================================================

# Every cell of the start keeps its place and master unless the patch
# removes it. Fill is put back at the end.
remove_fillers

set start_status {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $start_status] cells in the start layout, fill removed"

# Pins, masters and places of every net's cells, to find the nets that the
# ECO changes.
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

# The global router follows every edit from here on.
global_route -start_incremental
set start_pins [net_pins]

# ===============================================================
# Patch
# ===============================================================

source $eco_dir/patch.tcl

# Names in the database escape the brackets of a register's bit.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the layout"
  }
  return $inst
}

proc get_or_make_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A reference of the patch: a new net, the output of a register, or a port.
proc patch_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [get_or_make_net $name]
    }
    register {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: register $name has no net on $pin"
      }
      return $net
    }
    port {
      return [port_tap $name]
    }
    default {
      error "eco: reference $reference is not handled"
    }
  }
}

# New logic reads a port through a buffer of its own beside the pin, so
# that every port still meets a buffer before any logic.
set port_taps {}
proc port_tap {name} {
  if {[dict exists $::port_taps $name]} {
    return [dict get $::port_taps $name]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  set index [dict size $::port_taps]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "eco1_port_buffer_$index"]
  set net [odb::dbNet_create $::block "eco1_port_$index"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "eco: port $name has no pin"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::added_cells $buffer
  dict set ::port_taps $name $net
  return $net
}

proc scan_master {master} {
  foreach {plain scan} $::scan_flop_map {
    if {[string match "${plain}_*" $master]} {
      return [$::db findMaster [regsub "^$plain" $master $scan]]
    }
  }
  error "eco: no scan flop for $master"
}

# Setup slack of each register output that the patch taps, on the start
# layout's extracted parasitics
set tapped {}
foreach entry $eco_cells {
  foreach connection [lindex $entry 2] {
    set reference [lindex $connection 1]
    if {[lindex $reference 0] eq "register"} {
      dict set tapped [lrange $reference 1 2] 1
    }
  }
}
set isolate {}
dict for {key unused} $tapped {
  lassign $key name pin
  set sta_pin [get_pins -of_objects [sta::db_inst_to_sta [find_inst $name]] -filter "name == $pin"]
  set slack [get_property $sta_pin slack_max]
  if {[string is double -strict $slack] && $slack < $eco_isolate_slack} {
    lappend isolate [[[find_inst $name] findITerm $pin] getNet]
  }
}
puts "eco: [dict size $tapped] register outputs tapped, [llength $isolate] under $eco_isolate_slack ps of setup slack"

set added_cells {}

# new registers, as scan flops
foreach entry $eco_added_registers {
  lassign $entry name master data output root
  set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
  [$inst findITerm D] connect [patch_net $data]
  [$inst findITerm QN] connect [get_or_make_net $output]
  lappend added_cells $inst
}

# copied cones
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach connection $pins {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added_cells $inst
}

# changed registers take their new cone
set old_data_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name data
  set term [[find_inst $name] findITerm D]
  lappend old_data_nets [[$term getNet] getName]
  $term disconnect
  $term connect [patch_net $data]
}
puts "eco: [llength $eco_added_registers] registers added, [llength $eco_changed_registers] registers changed, [llength $eco_cells] cells copied"

# Tapped nets with little slack: the new loads move behind a buffer beside
# the driver, so the release's paths see only its input.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolated 0
foreach net $isolate {
  set driver ""
  set new_loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[lsearch -exact $added_cells [$term getInst]] >= 0} {
      lappend new_loads $term
    }
  }
  set buffer [odb::dbInst_create $block $isolation_master "eco1_tap_buffer_$isolated"]
  set tap [odb::dbNet_create $block "eco1_tap_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  foreach term $new_loads {
    $term disconnect
    $term connect $tap
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  incr isolated
}
puts "eco: $isolated tapped nets buffered"

# ===============================================================
# Dead logic
# ===============================================================

# The old cones of the changed registers are removed back to the first
# net that still has a load.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set dead_nets $old_data_nets
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [net_has_load $net]} {
    continue
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|DFF|SDF)} [$master getName]]} {
      error "eco: the old cone reaches [$inst getName], which is no gate"
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend dead_nets [[$term getNet] getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# ===============================================================
# Placement of the new cells
# ===============================================================

# Each new cell starts at the mean place of the placed cells on its nets,
# in rounds, so that cells inside a cone follow the cells at its edge.
proc neighbour_place {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set unplaced {}
foreach inst $added_cells {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set places {}
  foreach inst $unplaced {
    dict set places $inst [neighbour_place $inst]
  }
  set left {}
  dict for {inst place} $places {
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    } else {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Start cells and the SRAM feed repeaters are locked while the ECO places
# and repairs, so that only new cells move. The repair commands legalize
# what they insert and move start cells that are merely held.
proc lock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {([dict exists $::start_status $name] && [dict get $::start_status $name] ni {LOCKED FIRM})
        || [string match "*__clk_repeater*" $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    } elseif {[string match "*__clk_repeater*" $name]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The channels beside the SRAM pin edges carry soft blockages, which the
# detailed placer ignores. Hard copies keep new cells out of them while
# they are legalized.
proc legalize {} {
  lock_start
  set hard {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  unlock_start
  check_placement
}

legalize

# ===============================================================
# Clock
# ===============================================================

# Leaf nets below a clock root: the nets of the tree's buffers that reach
# registers.
proc leaf_nets {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set master [[$term getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc root_net {root} {
  lassign $root kind name
  if {$kind eq "port"} {
    return [[$::block findBTerm $name] getNet]
  }
  return [[[find_inst $name] findITerm GCLK] getNet]
}

proc leaf_driver_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  error "eco: leaf net [$net getName] has no driver"
}

proc net_fanout {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance_to {place x y} {
  lassign $place other_x other_y
  return [expr {abs($other_x - $x) + abs($other_y - $y)}]
}

# Each new register goes on the nearest leaf of its own branch that lies
# within the leaf reach and has room for it below the ECO's leaf fanout,
# which keeps the loaded leaves of the release, and the registers they
# clock, as they are. The others are grouped, and each group gets a new leaf buffer at
# its center, fed from the net that feeds the nearest leaf buffer of the
# branch, so that it stands at the same level of the tree.
set eco_leaf_reach  30.0
set eco_leaf_fanout 20
set eco_group_reach 30.0

# A new leaf hangs one wire further from its trunk than the release's
# leaves, so it takes the next larger clock buffer to stay under the
# insertion cap of the specification, section 6.5.
set eco_leaf_buffer BUFx8_ASAP7_75t_L
set leaves_of {}
set new_on_leaf {}
set far {}
foreach entry $eco_added_registers {
  lassign $entry name master data output root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets [root_net $root]]
    puts "eco: [llength [dict get $leaves_of $root]] leaf nets below [lindex $root 1]"
  }
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net [dict get $leaves_of $root] {
    if {[net_fanout $net] >= $eco_leaf_fanout} {
      continue
    }
    set distance [distance_to [leaf_driver_place $net] $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $eco_leaf_reach * $dbu} {
    dict lappend far $root $inst
    continue
  }
  [$inst findITerm CLK] connect $best
  dict lappend new_on_leaf [$best getName] $inst
  puts [format "eco: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

set leaf_master [$db findMaster $eco_leaf_buffer]
set new_leaves 0
set sibling_leaf {}
dict for {root members} $far {
  while {[llength $members]} {
    lassign [[lindex $members 0] getLocation] seed_x seed_y
    set ranked {}
    foreach inst $members {
      lappend ranked [list [distance_to [$inst getLocation] $seed_x $seed_y] $inst]
    }
    set group {}
    set rest {}
    foreach item [lsort -real -index 0 $ranked] {
      if {[llength $group] < $clock_cluster_size && [lindex $item 0] <= $eco_group_reach * $dbu} {
        lappend group [lindex $item 1]
      } else {
        lappend rest [lindex $item 1]
      }
    }
    set members $rest

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {round($sum_x / [llength $group])}]
    set center_y [expr {round($sum_y / [llength $group])}]

    set nearest ""
    set nearest_distance 1e30
    foreach net [dict get $leaves_of $root] {
      set distance [distance_to [leaf_driver_place $net] $center_x $center_y]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    foreach term [$nearest getITerms] {
      if {[$term isOutputSignal]} {
        set feed [[[$term getInst] findITerm A] getNet]
      }
    }

    set buffer [odb::dbInst_create $block $leaf_master "eco1_clk_leaf_buffer_$new_leaves"]
    set leaf [odb::dbNet_create $block "eco1_clk_leaf_$new_leaves"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf
      dict lappend new_on_leaf [$leaf getName] $inst
    }
    dict set sibling_leaf [$leaf getName] [$nearest getName]
    puts [format "eco: new leaf buffer %s for %d registers, fed from %s" [$buffer getName] [llength $group] [$feed getName]]
    incr new_leaves
  }
}
if {$new_leaves} {
  legalize
}

# ===============================================================
# Scan
# ===============================================================

# The new registers of a leaf net join the chain of a register already on
# that net, just ahead of it, ordered along the row. A new leaf takes a
# register of the leaf beside it. Their scan enable is that register's.
dict for {leaf_name members} $new_on_leaf {
  set leaf [$block findNet $leaf_name]
  if {[dict exists $sibling_leaf $leaf_name]} {
    set leaf [$block findNet [dict get $sibling_leaf $leaf_name]]
  }
  set anchor ""
  foreach term [$leaf getITerms] {
    set inst [$term getInst]
    if {[lsearch -exact $members $inst] < 0 && [$inst findITerm SI] ne "NULL"
        && [[$inst findITerm SI] getNet] ne "NULL"} {
      set anchor $inst
      break
    }
  }
  if {$anchor eq ""} {
    error "eco: leaf net $leaf_name has no scan register to join"
  }
  set ordered {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend ordered [list $x $inst]
  }
  set scan_in  [[$anchor findITerm SI] getNet]
  set enable   [[$anchor findITerm SE] getNet]
  foreach item [lsort -integer -index 0 $ordered] {
    set inst [lindex $item 1]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect $enable
    set scan_in [[$inst findITerm QN] getNet]
  }
  set anchor_in [$anchor findITerm SI]
  $anchor_in disconnect
  $anchor_in connect $scan_in
  puts "eco: [llength $members] registers join the chain ahead of [$anchor getName]"
}

# ===============================================================
# Clock-path slew
# ===============================================================

# The SRAM gate feeds of the release are rebuilt to the ECO's clock-path
# transition limit.
source flow/eco_clock.tcl
set feed_nets [repair_sram_feeds [clock_path_slew_limit $eco_sdc]]
puts "eco: [llength $feed_nets] SRAM gate feed nets repaired"

# ===============================================================
# Routing
# ===============================================================

# New nets get a slew and capacitance repair before routing, with every
# start cell and net held.
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend start_cells [sta::db_inst_to_sta $inst]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]]} {
    lappend start_nets [sta::db_net_to_sta $net]
  }
}

estimate_parasitics -placement
set_dont_touch $start_cells
set_dont_touch $start_nets
lock_start
set_dont_use $slvt_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $eco_setup_margin
unlock_start
unset_dont_touch $start_nets
legalize

# Every net whose pins changed loses its wires and is routed again.
proc reroute_changed {before} {
  set changed {}
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
  return $changed
}

proc route_details {} {
  detailed_route \
    -bottom_routing_layer $::route_bottom \
    -top_routing_layer    $::route_top \
    -output_drc           $::eco_dir/route_drc.rpt \
    -verbose 0
}

proc extract {} {
  set def  $::eco_dir/6_eco.extract.def
  set spef $::eco_dir/6_eco.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -no_splash -threads $::thread_count -exit flow/extract.tcl > $::eco_dir/6_eco.extract.log 2>@1
  file delete $def
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Scan enable switches between shift and capture, so limits are counted
# with its case analysis lifted, as in the flow.
proc limit_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                     + [sta::max_fanout_violation_count]}]
  read_constraints
  return $count
}

proc report_extracted {label} {
  puts "eco: $label (extracted parasitics)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco: [limit_violations] slew, capacitance and fanout violations"
}

set rerouted [reroute_changed $start_pins]
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
route_details
extract
report_extracted "after routing"

# ===============================================================
# Repair on extracted parasitics
# ===============================================================

# Start cells stay held; repair buffers and sizes new cells and may
# buffer start nets.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set violations [limit_violations]
  if {$violations == 0 && [sta::worst_slack -min] >= 0 && [sta::worst_slack -max] >= $eco_setup_margin} {
    break
  }
  puts "eco: repair round $round"
  set before [net_pins]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  lock_start
  set_dont_use $slvt_cells
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_constraints
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  repair_timing -setup -setup_margin $eco_setup_margin
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_repair_margin
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  unlock_start
  legalize
  set changed [reroute_changed $before]
  puts "eco: [llength $changed] nets to route again"
  lappend rerouted {*}$changed
  global_route -end_incremental -congestion_report_file $eco_dir/congestion_repaired.rpt
  route_details
  extract
  report_extracted "after repair round $round"
}
unset_dont_touch $start_cells

write_db  $eco_dir/6_eco.odb
write_def $eco_dir/placed.def

# ===============================================================
# Record
# ===============================================================

# Cells added, removed, moved and resized against the start, for the run
# record and the frozen comparison of sign-off
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_place $name] master place
  if {$place ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
# Start cells of the clock tree that a new clock cell now drives
set refed {}
foreach name $added {
  if {![string match "*clk*" $name]} {
    continue
  }
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {[$load isInputSignal] && [dict exists $start_place $load_name]} {
        lappend refed $load_name
      }
    }
  }
}
set record [open $eco_dir/eco_cells.txt w]
foreach {kind names} [list added $added removed $removed_cells moved $moved resized $resized refed $refed] {
  foreach name [lsort $names] {
    puts $record "$kind $name"
  }
}
close $record
set added [llength $added]
puts "eco: $added cells added, [llength $removed_cells] removed, [llength [lsort -unique $rerouted]] nets routed again"

# ===============================================================
# Fill, reports and results
# ===============================================================

filler_placement $filler_cells
global_connect
check_placement

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_constraints
report_design_area

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
