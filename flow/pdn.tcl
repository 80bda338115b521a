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
# no supply via stack below M8 may stand in a strip along it. Over the
# macro the strip is 6 um wide. On the channel side it is 1.2 um, and a
# stack's center stays 2 um from the edge, because the channel rails
# end 1.1 um from the edge and the SRAM hold buffers and pin drivers
# crowd at those ends. Most escapes climb within the halo. A strip
# covers the macro row and its channel only, never the band's rows. The
# grid is built whole and the stacks in the strips are taken out
# afterwards. Blockages during pdngen would be simpler, but they stop
# its channel repair once M8 is in the grid.
set strips {}
set macro_reach   [expr {round($supply_keepout * $dbu)}]
set channel_reach [expr {round($channel_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set edge [$box xMin]
    lappend strips [list [expr {$edge - $channel_reach}] [$box yMin] [expr {$edge + $macro_reach}] [$box yMax]]
  } else {
    set edge [$box xMax]
    lappend strips [list [expr {$edge - $macro_reach}] [$box yMin] [expr {$edge + $channel_reach}] [$box yMax]]
  }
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
set core_width  [expr {$core_right - $core_left}]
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

# ---------------------------------------------------------------
# M9 straps
# ---------------------------------------------------------------

# The straps alternate between the nets in one lattice, whose pitch and
# offset are searched on the outline so that every rail end, at a
# channel or at the core edge, has a stack of each net as near as
# possible. Separate stripe definitions cannot place straps freely,
# because pdngen drops a strap that comes within about 2 um of one from
# another definition.
set m9_width [dict get $strap_width M9]
set m9_least [expr {[dict get $strap_pitch M9] / 2}]
set m9_most  [expr {$m9_pitch_limit / 2}]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu) - $core_left}] \
                          [expr {[$box xMax] / double($dbu) - $core_left}] \
                          [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]]
  }
}
set columns [lsort -real -index 0 -unique $columns]

# Rail ends as {end limit direction}: the end, the nearest place for a
# stack center and the way in from the end. Band rails end at the core
# edges, channel rails at the halos.
set rail_ends [list [list 0.0 [expr {$m9_width / 2}] 1] \
                    [list $core_width [expr {$core_width - $m9_width / 2}] -1]]
for {set index 1} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns [expr {$index - 1}]] west_left west_right west_pins
  lassign [lindex $columns $index] east_left east_right east_pins
  if {$east_left - $west_right < 2 * $macro_halo} {
    continue
  }
  set west_end    [expr {$west_right + $macro_halo}]
  set east_end    [expr {$east_left - $macro_halo}]
  set pin_clear   [expr {$channel_keepout + $m9_width / 2}]
  set stack_half  [expr {$cut_pitch * $stack_columns / 2}]
  set west_limit  [expr {$west_pins eq "east" ? $west_right + $pin_clear : $west_end + $stack_half}]
  set east_limit  [expr {$east_pins eq "west" ? $east_left - $pin_clear : $east_end - $stack_half}]
  lappend rail_ends [list $west_end $west_limit 1] [list $east_end $east_limit -1]
}

# Distance from a rail end to the first strap of a net past its limit,
# on the lattice offset + k * pitch whose even straps are VDD.
proc strap_reach {end limit direction pitch offset parity} {
  if {$direction > 0} {
    set k [expr {int(ceil(($limit - $offset) / $pitch - 1e-9))}]
    if {($k - $parity) % 2} {
      incr k
    }
  } else {
    set k [expr {int(floor(($limit - $offset) / $pitch + 1e-9))}]
    if {($k - $parity) % 2} {
      incr k -1
    }
  }
  return [expr {abs($offset + $k * $pitch - $end)}]
}

set best {}
for {set pitch $m9_least} {$pitch <= $m9_most + 1e-9} {set pitch [expr {$pitch + 0.005}]} {
  for {set offset [expr {$m9_width / 2}]} {$offset < $m9_width / 2 + 2 * $pitch} {set offset [expr {$offset + 0.01}]} {
    set worst 0.0
    foreach rail_end $rail_ends {
      foreach parity {0 1} {
        set worst [expr {max($worst, [strap_reach {*}$rail_end $pitch $offset $parity])}]
      }
    }
    if {$best eq "" || $worst < [lindex $best 0] - 1e-6} {
      set best [list $worst $pitch $offset]
    }
  }
}
lassign $best m9_reach m9_pitch m9_offset
set m9_pitch  [expr {round($m9_pitch * 1000) / 1000.0}]
set m9_offset [expr {round($m9_offset * 100) / 100.0}]
puts [format "pdn: M9 straps every %.3f um from %.2f um, rail ends within %.2f um of a strap of their net" \
  $m9_pitch $m9_offset $m9_reach]

add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $m9_pitch}] \
  -spacing [expr {$m9_pitch - $m9_width}] -offset $m9_offset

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

# Every rail end has a stack of its net within the reach, and stacks
# along a rail are at most twice the reach apart.
set reach     [expr {round($rail_end_reach * $dbu)}]
set top_rail  [lindex $rail_layers end]
set end_worst 0
set gap_worst 0
set far_rails 0
foreach net [list $power_net $ground_net] {
  set rises [dict create]
  set rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq $top_rail} {
          lassign [$box getViaXY] x y
          dict lappend rises $y $x
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq $top_rail} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail y left right
    set stops {}
    if {[dict exists $rises $y]} {
      foreach x [lsort -integer [dict get $rises $y]] {
        if {$x >= $left && $x <= $right} {
          lappend stops $x
        }
      }
    }
    if {[llength $stops] == 0} {
      incr far_rails
      continue
    }
    set ends [expr {max([lindex $stops 0] - $left, $right - [lindex $stops end])}]
    set gap 0
    for {set index 1} {$index < [llength $stops]} {incr index} {
      set gap [expr {max($gap, [lindex $stops $index] - [lindex $stops [expr {$index - 1}]])}]
    }
    set end_worst [expr {max($end_worst, $ends)}]
    set gap_worst [expr {max($gap_worst, $gap)}]
    if {$ends > $reach || $gap > 2 * $reach} {
      incr far_rails
    }
  }
}
puts [format "pdn: rail ends up to %.2f um from a stack of their net, stacks up to %.2f um apart" \
  [expr {$end_worst / double($dbu)}] [expr {$gap_worst / double($dbu)}]]
if {$far_rails > 0} {
  error "pdn: $far_rails rails run more than $rail_end_reach um past their last stack, or twice that between stacks"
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
