# ---------------------------------------------------------------
# pdn.tcl    Power grid on M1 rails and M9 straps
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
# no supply via stack may stand in a strip on either side of it.
# Blockages on M2-M7 hold the stacks out while the grid is built and
# are removed afterwards. The grid's channel repair then adds straps
# in the free middle of each channel.
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
  set reach [expr {round($supply_keepout * $dbu)}]
  set halo  [expr {round($macro_halo * $dbu)}]
  lappend strips [list [expr {$edge - $reach}] [expr {[$box yMin] - $halo}] \
                       [expr {$edge + $reach}] [expr {[$box yMax] + $halo}]]
}

set blockages {}
foreach strip $strips {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
  }
}

# ===============================================================
# Core grid
# ===============================================================

# Every M1 rail reaches the M9 straps through a full via stack. M8
# runs parallel to the rails, so a strap there would cut the other
# net's stacks under it; it is left free.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width [dict get $strap_width M9] \
  -pitch [dict get $strap_pitch M9] -spacing [dict get $strap_spacing M9] \
  -offset [dict get $strap_offset M9]
add_pdn_connect -grid core -layers [list $rail_layer M9] -cut_pitch $cut_pitch

# ===============================================================
# SRAM grid
# ===============================================================

# The SRAMs' M4 supply straps join the M9 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $cut_pitch

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# ===============================================================
# Checks
# ===============================================================

set stacks_in_strips 0
foreach net [list $power_net $ground_net] {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr stacks_in_strips
          break
        }
      }
    }
  }
}
if {$stacks_in_strips > 0} {
  error "pdn: $stacks_in_strips supply vias stand in SRAM pin edge strips"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/2_pdn.odb
