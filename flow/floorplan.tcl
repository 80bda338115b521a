# ---------------------------------------------------------------
# floorplan.tcl    Core outline, line SRAMs, pins and taps
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===============================================================
# Core outline
# ===============================================================

# The outline is fixed. The utilization of this netlist is reported
# against it.
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: instance area %.1f um2, core %.3f x %.3f um, %d rows, utilization %.4f" \
        $instance_area $core_width $core_height $core_rows \
        [expr {$instance_area / ($core_width * $core_height)}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ===============================================================
# Line SRAMs
# ===============================================================

# slot k takes column k, low half north and high half south
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_slot([0-9]+)_(lo|hi)} [$inst getName] -> slot half]} {
    error "floorplan: SRAM [$inst getName] has no slot index"
  }
  dict set srams $slot $half $inst
}
if {[dict size $srams] != $sram_columns} {
  error "floorplan: found [dict size $srams] SRAM slots, expected $sram_columns"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_master_db getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# Gaps between columns: a pin edge on either side makes a channel,
# two back edges abut. Channels are shared out by the pin edges that
# they serve, with enough room for tapped rows.
set gap_count   [expr {$sram_columns + 1}]
set gap_edges   [lrepeat $gap_count 0]
for {set column 0} {$column < $sram_columns} {incr column} {
  set gap [expr {[lindex $sram_pin_side $column] eq "west" ? $column : $column + 1}]
  lset gap_edges $gap [expr {[lindex $gap_edges $gap] + 1}]
}
# Rows in a channel lose the halo on both sides and a site to the
# snap, and still need the tap width. A tenth of a micron is kept back
# for the macros' snap to the tracks.
set channel_least [expr {$channel_min_row + 2 * $macro_halo + 2 * $site_width}]
set free_width    [expr {$core_width - $sram_columns * $sram_width - 0.1}]
set edge_total    [tcl::mathop::+ {*}$gap_edges]
set gap_width     [lrepeat $gap_count 0.0]
set narrow        {}
for {set gap 0} {$gap < $gap_count} {incr gap} {
  if {[lindex $gap_edges $gap] == 1} {
    lappend narrow $gap
  }
}
set wide_width    [expr {($free_width - [llength $narrow] * $channel_least) / ($edge_total - [llength $narrow])}]
for {set gap 0} {$gap < $gap_count} {incr gap} {
  set edges [lindex $gap_edges $gap]
  if {$edges == 0} {
    continue
  }
  if {$edges == 1} {
    lset gap_width $gap [expr {ceil($channel_least / $site_width - 1e-6) * $site_width}]
  } else {
    lset gap_width $gap [expr {floor($wide_width * $edges / $site_width) * $site_width}]
  }
}
foreach width $gap_width edges $gap_edges {
  if {$edges > 0 && $width < $channel_least} {
    error [format "floorplan: SRAM channel of %.2f um is under %.2f um" $width $channel_least]
  }
}

# North macros keep read data down (R0 or MY), south macros are
# mirrored in y (MX or R180).
set sram_x      [expr {$core_left + [lindex $gap_width 0]}]
set south_y     $core_bottom
set north_y     [expr {$core_top - $sram_height - $pin_track_pitch / 2}]
for {set column 0} {$column < $sram_columns} {incr column} {
  set pins_east [expr {[lindex $sram_pin_side $column] eq "east"}]
  set north     [dict get $srams $column $sram_north_half]
  set south     [dict get $srams $column $sram_south_half]
  place_macro -macro_name [$north getName] -location [list $sram_x $north_y] \
    -orientation [expr {$pins_east ? "MY" : "R0"}]
  place_macro -macro_name [$south getName] -location [list $sram_x $south_y] \
    -orientation [expr {$pins_east ? "R180" : "MX"}]
  $north setPlacementStatus FIRM
  $south setPlacementStatus FIRM
  set sram_x [expr {$sram_x + $sram_width + [lindex $gap_width [expr {$column + 1}]]}]
}

# channel extents, from the placed macros
set band_bottom [expr {[[[dict get $srams 0 $sram_south_half] getBBox] yMax] / double($dbu)}]
set band_top    [expr {[[[dict get $srams 0 $sram_north_half] getBBox] yMin] / double($dbu)}]
set channel_x   {}
set left_edge   $core_left
for {set column 0} {$column <= $sram_columns} {incr column} {
  if {$column < $sram_columns} {
    set right_edge [expr {[[[dict get $srams $column $sram_south_half] getBBox] xMin] / double($dbu)}]
  } else {
    set right_edge $core_right
  }
  if {[lindex $gap_edges $column] > 0} {
    lappend channel_x [list $left_edge $right_edge]
  }
  if {$column < $sram_columns} {
    set left_edge [expr {[[[dict get $srams $column $sram_south_half] getBBox] xMax] / double($dbu)}]
  }
}
puts [format "floorplan: band from %.2f to %.2f um" $band_bottom $band_top]
foreach span $channel_x {
  puts [format "floorplan: channel from %.2f to %.2f um" {*}$span]
}

# ===============================================================
# Channel blockages
# ===============================================================

# Channel rows are kept for buffers alone. The blockages are hard
# through placement and repair, since the placer and the repair moves
# pulled the SRAM address muxes and read registers into soft ones.
# Placement makes them soft when it is done, so that the taps under
# them are legal and the clock tree can put SRAM leaf buffers there.
foreach span $channel_x {
  lassign $span left right
  foreach {bottom top} [list $core_bottom $band_bottom $band_top $core_top] {
    odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# ===============================================================
# Taps
# ===============================================================

tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ===============================================================
# Pins
# ===============================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names layer edge start step} {
  upvar die_right die_right die_top die_top pin_track_offset offset pin_track_pitch pitch
  set position [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west   {set location [list 0 $position]}
      east   {set location [list $die_right $position]}
      south  {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# pixel pins centered on the band
set band_middle  [expr {($band_bottom + $band_top) / 2}]
set pixel_in     [concat [port_names in_valid] [port_names in_ready] [port_names in_sof] \
                    [port_names in_eol] [port_names in_eof] [port_names in_r*] \
                    [port_names in_g*] [port_names in_b*] [port_names in_w*]]
set pixel_out    [concat [port_names out_valid] [port_names out_ready] [port_names out_sof] \
                    [port_names out_eol] [port_names out_eof] [port_names out_r*] \
                    [port_names out_g*] [port_names out_b*] [port_names out_w*]]
foreach {names edge} [list $pixel_in west $pixel_out east] {
  set start [expr {$band_middle - ([llength $names] - 1) * $pin_pitch / 2}]
  place_pin_row $names $pin_layer_side $edge $start $pin_pitch
}

# clk at the south mouth of the channel nearest the middle
set die_middle   [expr {$die_right / 2}]
set clock_x      {}
foreach span $channel_x {
  set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  if {$clock_x eq "" || abs($middle - $die_middle) < abs($clock_x - $die_middle)} {
    set clock_x $middle
  }
}
place_pin_row clk $pin_layer_bottom south $clock_x 0

# scan to the west of clk, resets and APB to the east, over the south macros
set scan_pins    [concat scan_en scan_mode [port_names scan_in*] [port_names scan_out*]]
set east_pins    [concat rst_n pclk presetn [port_names apb_*]]
set scan_start   [expr {$clock_x - $channel_min_row / 2 - [llength $scan_pins] * $pin_pitch}]
place_pin_row $scan_pins $pin_layer_bottom south $scan_start $pin_pitch
place_pin_row $east_pins $pin_layer_bottom south [expr {$clock_x + $channel_min_row / 2}] $pin_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# ===============================================================
# Scan flops
# ===============================================================

source flow/scan.tcl
scan_replace_flops

write_db $build_dir/1_floorplan.odb
