# ---------------------------------------------------------------
# cts.tcl    Clock tree, SRAM branch, scan order, repair at SS and FF
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/3_place.odb

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/scan.tcl

# Buffers whose output reaches nothing, after loads were moved away
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr found
      incr removed
    }
  }
  puts "cts: $removed buffers without loads removed"
}

# ===============================================================
# SRAM clock pins off the tree
# ===============================================================

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. Each macro clock pin is taken off its gate
# for the build and hung behind a leaf buffer on that gate afterwards.
# The gate is the driver of the macro's clock net, found by query, and
# moves into the channel beside the leaf buffer once the tree stands.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set gate ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] is not driven by a clock gate"
  }

  # leaf buffer place in the channel beside the clock pin, clear of the
  # halo, and the gate next to it on the far side
  lassign [$pin getAvgXY] found pin_x pin_y
  set box  [$inst getBBox]
  set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
  set gate_width [[$gate getMaster] getWidth]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set leaf_x [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
    set gate_x [expr {$leaf_x - $gate_width}]
  } else {
    set leaf_x [expr {[$box xMax] + $halo}]
    set gate_x [expr {$leaf_x + [$leaf_master getWidth]}]
  }
  lappend sram_clocks [list $inst $net $gate $leaf_x $pin_y $gate_x]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ===============================================================
# Tree
# ===============================================================

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size

# ===============================================================
# SRAM leaf buffers
# ===============================================================

foreach entry $sram_clocks {
  lassign $entry inst gate_net gate leaf_x leaf_y gate_x
  $gate setLocation $gate_x $leaf_y
  $gate setPlacementStatus PLACED
  set pin   [$inst findITerm clk]
  set name  [$inst getName]
  set leaf_net [odb::dbNet_create $block "${name}__clk_leaf"]
  $leaf_net setSigType CLOCK
  set leaf  [odb::dbInst_create $block $leaf_master "${name}__clk_leaf_buffer"]
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED
}
detailed_placement

# ===============================================================
# SRAM branch
# ===============================================================

# Arrival at a pin, the latest over the corners
proc pin_arrival {term} {
  return [get_property [sta::db_to_sta_pin $term] arrival_max_rise]
}

proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Mean late arrival at the register clock pins of clk
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {![regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Arrival at a feed driver plus an estimate of the wire from it to the
# gate, which grows with the square of the distance
proc feed_arrival {driver gate_x gate_y} {
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($::dbu)}]
  lassign $::sram_feed_wire linear square
  return [expr {[pin_arrival $driver] + $linear * $distance + $square * $distance * $distance}]
}

# Nets of the buffer tree below the clock gate that feeds a net, without
# the SRAM branches
proc gated_tree_nets {net} {
  set driver [clock_driver $net]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [clock_driver $net]
  }
  set nets {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
            && ![string match *__clk_*_buffer [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  return $nets
}

# Each macro gate is fed by a buffer of its own, which drives the long
# wire into the channel, so that no net of the tree carries that wire.
# The buffer stands beside the driver of its feed: the net of the gated
# tree whose arrival, plus the buffer, the wire, the gate and the leaf
# buffer, lands nearest the register mean at SS, the tree target of the
# SRAM pins. The feeds that the wire estimate ranks best are each tried
# and timed with each clock buffer size, and the best is kept.
proc try_feed {buffer net pin master} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer swapMaster $master
  $buffer setLocation {*}[[[clock_driver $net] getInst] getLocation]
  estimate_parasitics -placement
  return [pin_arrival $pin]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set sram_target [register_mean_arrival]
puts [format "cts: SRAM clock target %.1f ps, the register mean at SS" $sram_target]

set feed_master [[ord::get_db] findMaster $clock_feed_buffer]
foreach entry $sram_clocks {
  lassign $entry inst gate_net gate
  set name       [$inst getName]
  set clock_term [$gate findITerm CLK]
  set pin        [$inst findITerm clk]
  set tree_net   [$clock_term getNet]

  set buffer [odb::dbInst_create $block $feed_master "${name}__clk_feed_buffer"]
  set feed   [odb::dbNet_create $block "${name}__clk_feed"]
  $feed setSigType CLOCK
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $feed
  $clock_term disconnect
  $clock_term connect $feed

  set start_late [try_feed $buffer $tree_net $pin $feed_master]
  lassign [$gate getLocation] gate_x gate_y
  set offset [expr {$start_late - [feed_arrival [clock_driver $tree_net] $gate_x $gate_y]}]
  set ranked {}
  foreach net [gated_tree_nets $tree_net] {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set guess [expr {[feed_arrival $driver $gate_x $gate_y] + $offset}]
    lappend ranked [list [expr {abs($guess - $sram_target)}] $net]
  }
  set best [list $tree_net $feed_master]
  set best_late $start_late
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_feed_trials - 1}]] {
    foreach master_name $clock_buffers {
      set master [[ord::get_db] findMaster $master_name]
      set late [try_feed $buffer [lindex $item 1] $pin $master]
      if {abs($late - $sram_target) < abs($best_late - $sram_target)} {
        set best [list [lindex $item 1] $master]
        set best_late $late
      }
    }
  }
  lassign $best net master
  try_feed $buffer $net $pin $master
  puts [format "cts: %s clock %.1f ps, %.1f ps from its own leaf net" $name $best_late $start_late]
}

remove_idle_buffers
estimate_parasitics -placement

foreach entry $sram_clocks {
  lassign $entry inst gate_net gate
  set buffer [$block findInst "[$inst getName]__clk_feed_buffer"]
  puts [format "cts: %s clock %.1f ps, fed from %s" [$inst getName] \
          [pin_arrival [$inst findITerm clk]] [[[$buffer findITerm A] getNet] getName]]
}

# Wires to the leaf buffers and gates past the clock wire length limit
# get buffers.
repair_clock_nets
detailed_placement

set far_leaves 0
foreach entry $sram_clocks {
  set inst  [lindex $entry 0]
  set leaf  [$block findInst "[$inst getName]__clk_leaf_buffer"]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
  set distance [expr {(abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)) / double($dbu)}]
  puts [format "cts: %s leaf buffer %.1f um from the clock pin" [$inst getName] $distance]
  if {$distance > $sram_leaf_reach} {
    incr far_leaves
  }
}
if {$far_leaves > 0} {
  error "cts: $far_leaves SRAM leaf buffers stand more than $sram_leaf_reach um from their pin"
}

# ===============================================================
# Scan chains along the tree
# ===============================================================

# Registers on one leaf net share their clock edge, so a shift path
# between them needs no hold buffer. Once the tree is built, the
# registers of each leaf net are taken together: leaf nets in a
# serpentine of their centers, and the registers of each in the
# direction of their strip.
proc scan_leaf_order {insts strip} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set column [expr {int($sum_x / [llength $members] / ($strip * $dbu))}]
    set rank   [expr {$sum_y / [llength $members]}]
    lappend keyed [list $column [expr {$column % 2 ? -$rank : $rank}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set column [lindex $item 0]
    set members {}
    foreach inst [lindex $item 2] {
      lassign [$inst getLocation] x y
      lappend members [list [expr {$column % 2 ? -$y : $y}] $x $inst]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}

# Net that feeds a chain's first register: the scan input port's net,
# or the output of the buffers and inverter pairs behind the port.
proc scan_head_net {port} {
  set net [scan_port_net $port]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_head_flop {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [$term getInst]
    }
  }
  error "scan: [$net getName] feeds no scan input"
}

# Register that drives a scan output port through buffers and inverters
proc scan_tail_flop {port} {
  set net [scan_port_net $port]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan: $port has no driving register"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The first and last register of each chain stay, so the paths from and
# to the scan ports keep their length. The others are cut into chains
# again in the order of the leaf nets.
proc scan_restitch_by_leaf {} {
  global scan_chains_clk scan_chains_pclk scan_strip_width
  set block [ord::get_db_block]
  set chain_count [expr {$scan_chains_clk + $scan_chains_pclk}]

  set heads {}
  set firsts {}
  set lasts {}
  set ends {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set head [scan_head_net "scan_in\[$index\]"]
    lappend heads  $head
    lappend firsts [scan_head_flop $head]
    lappend lasts  [scan_tail_flop "scan_out\[$index\]"]
    dict set ends [[lindex $firsts end] getName] 1
    dict set ends [[lindex $lasts end] getName] 1
  }

  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      if {![dict exists $ends [$inst getName]]} {
        set root [scan_flop_root $inst]
        if {![dict exists $domains $root]} {
          error "cts: scan flop [$inst getName] is clocked from $root, neither clk nor pclk"
        }
        dict lappend domains $root $inst
      }
    }
  }

  set chain_index 0
  set shared 0
  set links 0
  foreach {clock count} [list clk $scan_chains_clk pclk $scan_chains_pclk] {
    set ordered [scan_leaf_order [dict get $domains $clock] $scan_strip_width]
    set total   [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set begin [expr {$part * $total / $count}]
      set end   [expr {($part + 1) * $total / $count - 1}]
      set chain [concat [list [lindex $firsts $chain_index]] [lrange $ordered $begin $end] \
                   [list [lindex $lasts $chain_index]]]
      set previous [lindex $heads $chain_index]
      set previous_leaf ""
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf eq $previous_leaf} {
          incr shared
        }
        set previous_leaf $leaf
        incr links
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__qn"]
          [$inst findITerm QN] connect $previous
        }
      }
      incr chain_index
    }
  }
  puts "scan: chains stitched again along the tree, $shared of $links shift paths within one leaf net"
}

scan_restitch_by_leaf
remove_idle_buffers

# ===============================================================
# Constraints behind the tree
# ===============================================================

# Port budgets count from the mean register arrival, which the SDC
# takes from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# hold margin on top of the constraints' hold uncertainty
set sdc_file [open $::env(FLOW_SDC)]
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} [read $sdc_file] -> hold_uncertainty]} {
  error "cts: $::env(FLOW_SDC) sets no hold uncertainty"
}
close $sdc_file
set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] [all_clocks]
estimate_parasitics -placement

# ===============================================================
# Repair at SS and FF
# ===============================================================

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# hold repair in LVT and RVT only
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_repair_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
detailed_placement
check_placement

# ===============================================================
# Reports
# ===============================================================

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/4_cts.odb
