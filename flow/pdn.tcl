# ---------------------------------------------------------------
# pdn.tcl    Power grid on M1-M2 rails, M8 and M9 straps
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Supply nets
# ===============================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# ===============================================================
# Pin edge strips
# ===============================================================

# SRAM escapes climb from M4 to M5-M7 right beside the pin edge, so
# no supply via stack below M8 may stand in a strip on either side of
# it. A strip covers the macro row and its channel only, never the
# band's rows. The grid is built whole and the stacks in the strips are
# taken out afterwards. Blockages during pdngen would be simpler, but
# they stop its channel repair once M8 is in the grid.
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set reach [expr {round($supply_keepout * $dbu)}]
  lappend strips [list [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]]
}

# ===============================================================
# Core grid
# ===============================================================

# M8 runs parallel to the rails, and the router's via generator joins
# parallel shapes along their whole length, which would wall off M2-M7.
# Each M8 strap is therefore a group of narrow fingers that lie in the
# gaps between rails and touch none. Rails rise to M9 by via stacks
# that pass between the fingers, and the fingers join M9 where they
# cross it.
define_pdn_grid -name core -pins M9 -starts_with POWER
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}

set core_box    [$block getCoreArea]
set core_left   [expr {[$core_box xMin] / double($dbu)}]
set core_right  [expr {[$core_box xMax] / double($dbu)}]
set finger_width [dict get $strap_width M8]
set m8_pitch     [dict get $strap_pitch M8]
foreach net [list $power_net $ground_net] \
        wanted [list [dict get $strap_offset M8] [expr {[dict get $strap_offset M8] + $m8_pitch / 2}]] {
  set middle [expr {round($wanted / $row_height) * $row_height}]
  for {set finger 0} {$finger < $strap_fingers} {incr finger} {
    set offset [expr {$middle + ($finger - ($strap_fingers - 1) / 2.0) * $row_height}]
    add_pdn_stripe -grid core -layer M8 -nets $net -width $finger_width \
      -pitch $m8_pitch -offset $offset
  }
}

add_pdn_stripe -grid core -layer M9 -width [dict get $strap_width M9] \
  -pitch [dict get $strap_pitch M9] -spacing [dict get $strap_spacing M9] \
  -offset [dict get $strap_offset M9]

# Straps by net, in um from the core's west edge.
set m9_width   [dict get $strap_width M9]
set m9_pitch   [dict get $strap_pitch M9]
set m9_room    [expr {$m9_width + 2.8}]
set core_width [expr {$core_right - $core_left}]
set m9_straps  {}
foreach net [list $power_net $ground_net] first [list [dict get $strap_offset M9] \
        [expr {[dict get $strap_offset M9] + $m9_width + [dict get $strap_spacing M9]}]] {
  for {set x $first} {$x + $m9_width / 2 <= $core_width} {set x [expr {$x + $m9_pitch}]} {
    dict lappend m9_straps $net $x
  }
}

# A pitch of the core width gives a single strap.
proc add_m9_strap {net x reason} {
  global m9_straps m9_width core_width
  add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width \
    -pitch $core_width -offset $x
  dict lappend m9_straps $net $x
  puts [format "pdn: extra M9 %s strap at %.3f um, %s" $net $x $reason]
}

# East rail ends more than the reach from their last strap get one
# more strap of their net beside the core edge.
foreach net [list $power_net $ground_net] {
  if {$core_width - [lindex [dict get $m9_straps $net] end] > $rail_end_reach} {
    add_m9_strap $net [expr {$core_width - [dict get $strap_offset M9]}] "east rail ends"
  }
}

# Channel rails reach M9 only in the channel's middle, between the pin
# edge strips. A net with no strap there gets one, as near the middle
# as the other straps allow, since channel repair cannot add it once
# M8 is in the grid.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu) - $core_left}] \
                          [expr {[$box xMax] / double($dbu) - $core_left}]]
  }
}
set columns [lsort -real -index 0 -unique $columns]
set edges   [concat {{0.0 0.0}} $columns [list [list $core_width $core_width]]]
set free_spans {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left  [lindex $edges [expr {$index - 1}] 1]
  set right [lindex $edges $index 0]
  if {$right - $left < 2 * $macro_halo} {
    continue
  }
  foreach strip $strips {
    set strip_left  [expr {[lindex $strip 0] / double($dbu) - $core_left}]
    set strip_right [expr {[lindex $strip 2] / double($dbu) - $core_left}]
    if {$strip_right > $left && $strip_left < $right} {
      if {$strip_left <= $left} {
        set left [expr {max($left, $strip_right)}]
      } else {
        set right [expr {min($right, $strip_left)}]
      }
    }
  }
  lappend free_spans [list $left $right]
}
foreach span $free_spans {
  lassign $span left right
  set middle [expr {($left + $right) / 2}]
  foreach net [list $power_net $ground_net] {
    set covered 0
    foreach x [dict get $m9_straps $net] {
      if {$x - $m9_width / 2 >= $left && $x + $m9_width / 2 <= $right} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set best ""
    for {set x [expr {$left + $m9_width / 2}]} {$x + $m9_width / 2 <= $right} {set x [expr {$x + 0.08}]} {
      set clear 1
      foreach other [concat {*}[dict values $m9_straps]] {
        if {abs($other - $x) < $m9_room} {
          set clear 0
        }
      }
      if {$clear && ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
        set best $x
      }
    }
    if {$best eq ""} {
      error [format "pdn: no room for a %s strap between %.2f and %.2f um" $net $left $right]
    }
    add_m9_strap $net [expr {round($best / 0.08) * 0.08}] [format "channel %.1f to %.1f um" $left $right]
  }
}

# M1 and M2 rails are joined along their whole length. A stack rises
# from the M2 rail at every crossing of an M9 strap of its net. Its
# cuts are held to a few columns because M5 and M7 pads may be at most
# 480 and 640 nm wide across their direction.
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M9] \
  -cut_pitch $cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# ===============================================================
# SRAM grid
# ===============================================================

# The SRAMs' M4 supply straps join the M9 straps that cross them, and
# the M8 fingers over the macro join the same straps.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

pdngen

# ===============================================================
# Stacks out of the strips
# ===============================================================

# Every piece of a stack is centered on the same strap crossing, so a
# stack is judged by its center against the strip widened by half a
# strap. It then goes whole, and no piece of it is left in the strip.
proc box_in_strips {box} {
  global strips dbu strap_width
  set widen [expr {round([dict get $strap_width M9] / 2 * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x > $x0 - $widen && $x < $x1 + $widen && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A stack leaves via boxes from M2 up and, on some layers, small
# patches of metal. Both count. The rails and the V1 cuts that join
# them stay, since nothing escapes on M1 or M2.
proc via_below_m8 {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set level [[$via getBottomLayer] getRoutingLevel]
    return [expr {$level > 1 && $level < 8}]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [expr {$level > 2 && $level < 8}]
}

set removed 0
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[via_below_m8 $box] && [box_in_strips $box]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed supply vias and patches taken out of the SRAM pin edge strips"

# ===============================================================
# Checks
# ===============================================================

set stacks_in_strips 0
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[via_below_m8 $box] && [box_in_strips $box]} {
        incr stacks_in_strips
      }
    }
  }
}
if {$stacks_in_strips > 0} {
  error "pdn: $stacks_in_strips supply vias stand in SRAM pin edge strips"
}

# No supply wire may stand on a signal layer above the rails.
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE RING}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        error "pdn: $net strap on $layer"
      }
    }
  }
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/2_pdn.odb
