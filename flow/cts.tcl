# ---------------------------------------------------------------
# cts.tcl    Clock tree, SRAM leaf buffers, repair at SS and FF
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

# ===============================================================
# SRAM clock pins off the tree
# ===============================================================

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. Each macro clock pin is taken off its gate
# for the build and hung behind a leaf buffer on that gate afterwards.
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
  lappend sram_clocks [list $inst $net]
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

# The leaf buffer stands in the channel beside the clock pin, clear of
# the macro's halo.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
foreach entry $sram_clocks {
  lassign $entry inst gate_net
  set pin   [$inst findITerm clk]
  set name  [$inst getName]
  set leaf_net [odb::dbNet_create $block "${name}__clk_leaf"]
  $leaf_net setSigType CLOCK
  set leaf  [odb::dbInst_create $block $leaf_master "${name}__clk_leaf_buffer"]
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net

  lassign [$pin getAvgXY] found pin_x pin_y
  set box   [$inst getBBox]
  set halo  [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set leaf_x [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
  } else {
    set leaf_x [expr {[$box xMax] + $halo}]
  }
  $leaf setLocation $leaf_x $pin_y
  $leaf setPlacementStatus PLACED
}

# The gates stand in the band, up to 80 um from the far end of the pin
# edge. Wires to the leaf buffers past the clock wire length limit get
# buffers (none at the present size, where the limit is 174 um).
estimate_parasitics -placement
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
# Constraints behind the tree
# ===============================================================

# Port budgets count from the mean register arrival, which the SDC
# takes from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The SRAM clock pins take a larger hold uncertainty than the clock, so
# that hold repair pads the paths into the macros further (see the route
# stage). A pin's uncertainty replaces its clock's.
foreach entry $sram_clocks {
  set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins "[[lindex $entry 0] getName]/clk"]
}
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
repair_timing -hold -hold_margin $hold_margin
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
