# ---------------------------------------------------------------
# eco_clock.tcl    SRAM gate feeds repaired to the clock slew limit
# ---------------------------------------------------------------

# repair_sram_feeds LIMIT repairs SRAM gate feeds near or over LIMIT (ps) and returns the changed nets, left unwired.
# clock_path_slew_limit FILES returns LIMIT as the constraint files set it.

if {![info exists ::clock_buffers]} {
  uplevel #0 source flow/settings.tcl
}

proc clock_path_slew_limit {files} {
  set limit ""
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
      set value ""
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          set value $word
          break
        }
      }
      if {$value eq ""} {
        error "eco_clock: no limit read from '$line' in $file"
      }
      set limit $value
    }
  }
  if {$limit eq ""} {
    error "eco_clock: $files set no clock path max transition"
  }
  return $limit
}

# ===============================================================
# Feed structure
# ===============================================================

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc eco_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Each macro clock pin is traced back through its leaf buffers to the
# clock gate that drives it.
proc eco_sram_gates {} {
  set gates {}
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {![[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set net [$term getNet]
    while {1} {
      set driver [eco_driver $net]
      if {$driver eq "NULL"} {
        error "eco_clock: the clock of [[$term getInst] getName] has no clock gate"
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list $inst $term]
        break
      }
      if {![eco_is_buffer $inst]} {
        error "eco_clock: [$inst getName] stands between [[$term getInst] getName] and its clock gate"
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $gates
}

# The feed of a gate is its chain of buffers back to the first one that
# hangs on a shared tree net. That one stays as it is, so the tree above
# keeps its load and wires. The buffers after it serve this gate alone.
proc eco_feed_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      error "eco_clock: the clock of [$gate getName] is not fed by a buffer"
    }
    set buffer [$driver getInst]
    set chain [linsert $chain 0 $buffer]
    set net [[$buffer findITerm A] getNet]
    set upper [eco_driver $net]
    if {[eco_load_count $net] > 1 || $upper eq "NULL" || ![eco_is_buffer [$upper getInst]]} {
      return $chain
    }
  }
}

proc eco_chain_nets {chain} {
  set nets {}
  foreach buffer $chain {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  return $nets
}

# ===============================================================
# Wire estimate
# ===============================================================

# Resistance in ohms and capacitance in fF per um of a feed wire. The
# extraction gave 14 to 19 ohms and 0.12 to 0.21 fF per um on repaired
# feeds, on M6 across the logic and on M7 along the channels. Only the
# feed nets get these values, and every other net keeps the parasitics
# that the session holds.
set ::eco_feed_wire_rc {16.0 0.16}
set ::eco_segment_um   10.0

proc eco_spef_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] {\\&}]
}

proc eco_spef_pin {term} {
  return "[eco_spef_name [[$term getInst] getName]]:[[$term getMTerm] getName]"
}

# Each net is a chain of wire segments from its driver to its one load,
# as long as the path between them.
proc eco_annotate {nets} {
  lassign $::eco_feed_wire_rc ohms_per_um ff_per_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [file tempfile file eco_clock.spef]
  puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[[ord::get_db_block] getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\""
  puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach net $nets {
    set driver [eco_driver $net]
    set load ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set load $term
      }
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set segments [expr {max(1, int(ceil($length / $::eco_segment_um)))}]
    set resistance [expr {$ohms_per_um * $length / $segments}]
    set capacitance [expr {$ff_per_um * $length / $segments}]
    set name [eco_spef_name [$net getName]]
    set nodes [list [eco_spef_pin $driver]]
    for {set index 1} {$index < $segments} {incr index} {
      lappend nodes "$name:$index"
    }
    lappend nodes [eco_spef_pin $load]

    puts $handle [format "*D_NET %s %.4f\n*CONN\n*I %s O\n*I %s I\n*CAP" $name [expr {$capacitance * $segments}] \
                    [lindex $nodes 0] [lindex $nodes end]]
    set count 0
    foreach node $nodes {
      set share [expr {($node eq [lindex $nodes 0] || $node eq [lindex $nodes end]) ? 0.5 : 1.0}]
      puts $handle [format "%d %s %.5f" [incr count] $node [expr {$share * $capacitance}]]
    }
    puts $handle "*RES"
    for {set index 0} {$index < $segments} {incr index} {
      puts $handle [format "%d %s %s %.3f" [expr {$index + 1}] [lindex $nodes $index] [lindex $nodes $index+1] $resistance]
    }
    puts $handle "*END\n"
  }
  close $handle
  read_spef $file
  file delete $file
}

# ===============================================================
# Timing of a feed
# ===============================================================

# Mean arrival at the register clock pins of a clock, late and early.
# The slow corner gives the late arrival and the fast one the early.
proc eco_register_means {clock} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      continue
    }
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {$count == 0} {
    error "eco_clock: [get_name $clock] reaches no register"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc eco_slew {term} {
  return [get_property [sta::db_to_sta_pin $term] slew_max]
}

# Worst slew along the feed, and the SRAM pin against the register mean
# at both corners
proc eco_feed_timing {feed} {
  set worst 0.0
  foreach buffer [dict get $feed chain] {
    foreach term [list [$buffer findITerm A] [$buffer findITerm Y]] {
      if {$buffer eq [lindex [dict get $feed chain] 0] && [$term isInputSignal]} {
        continue
      }
      set worst [expr {max($worst, [eco_slew $term])}]
    }
  }
  set clock_pin [eco_slew [[dict get $feed gate] findITerm CLK]]
  set worst [expr {max($worst, $clock_pin)}]
  set pin [sta::db_to_sta_pin [dict get $feed sram]]
  lassign [dict get $feed means] late early
  set late_offset [expr {[get_property $pin arrival_max_rise] - $late}]
  set early_offset [expr {[get_property $pin arrival_min_rise] - $early}]
  return [list $clock_pin $worst $late_offset $early_offset]
}

# ===============================================================
# Feed shapes
# ===============================================================

# Point at a distance along the path from the first buffer to the gate,
# across the logic first and then along the channel to the gate.
proc eco_path_point {feed distance} {
  lassign [[[lindex [dict get $feed chain] 0] findITerm Y] getAvgXY] found x0 y0
  lassign [[[dict get $feed gate] findITerm CLK] getAvgXY] found x1 y1
  set across [expr {abs($x1 - $x0)}]
  if {$distance <= $across} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set along [expr {$distance - $across}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
}

proc eco_path_length {feed} {
  lassign [[[lindex [dict get $feed chain] 0] findITerm Y] getAvgXY] found x0 y0
  lassign [[[dict get $feed gate] findITerm CLK] getAvgXY] found x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A repeater is added in front of the gate's clock pin, on a net of its own.
proc eco_add_repeater {feed} {
  set block [ord::get_db_block]
  set base [[dict get $feed sram] getInst]
  set index 1
  while {[$block findInst "[$base getName]__clk_repeater_$index"] ne "NULL"} {
    incr index
  }
  set clock_term [[dict get $feed gate] findITerm CLK]
  set net [$clock_term getNet]
  set new_net [odb::dbNet_create $block "[$base getName]__clk_repeated_$index"]
  $new_net setSigType CLOCK
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set repeater [odb::dbInst_create $block $master "[$base getName]__clk_repeater_$index"]
  $repeater setPlacementStatus PLACED
  $clock_term disconnect
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $new_net
  $clock_term connect $new_net
  dict lappend feed chain $repeater
  return $feed
}

# The repeaters after the first buffer take one master. The first of them
# stands at LEAD times the even spacing from the first buffer, which may be
# weaker than they are, and the others share the rest of the path evenly.
proc eco_shape_feed {feed master_name lead} {
  set master [[ord::get_db] findMaster $master_name]
  set repeaters [lrange [dict get $feed chain] 1 end]
  set length [eco_path_length $feed]
  set count [llength $repeaters]
  set first [expr {$lead * $length / ($count + 1)}]
  set index 0
  foreach repeater $repeaters {
    if {[$repeater getMaster] ne $master} {
      $repeater swapMaster $master
    }
    set distance [expr {$first + $index * ($length - $first) / $count}]
    lassign [eco_path_point $feed $distance] x y
    $repeater setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    incr index
  }
  eco_annotate [eco_chain_nets [dict get $feed chain]]
}

# ===============================================================
# Repair
# ===============================================================

# A feed is repaired when its gate's clock pin is within the margin of the
# limit or over it, and every pin of the repaired feed must then keep that
# margin. The SRAM pin keeps to its tolerance from the register mean,
# less a margin for the difference between this estimate and the routed
# layout.
set ::eco_slew_margin      15.0
set ::eco_sram_offset      30.0
set ::eco_offset_margin    5.0
set ::eco_extra_repeaters  2
set ::eco_feed_leads       {0.6 0.8 1.0}

proc eco_describe {feed} {
  set parts {}
  foreach buffer [lrange [dict get $feed chain] 1 end] {
    lassign [$buffer getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend parts [format "%s %s at (%.1f, %.1f)" [$buffer getName] [[$buffer getMaster] getName] \
                     [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return [join $parts ", "]
}

# Only the feed's own buffers move, so every other cell is held in place
# while the placer legalizes them.
proc eco_place {insts} {
  set block [ord::get_db_block]
  set own {}
  foreach inst $insts {
    dict set own [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $own [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set targets {}
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    lappend targets [$inst getLocation]
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco_clock: the repeaters found no legal place: $message"
  }
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  foreach inst $insts target $targets {
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, (abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu))}]
  }
  return $worst
}

proc repair_sram_feeds {limit} {
  set threshold [expr {$limit - $::eco_slew_margin}]
  set offset_bound [expr {$::eco_sram_offset - $::eco_offset_margin}]
  set feeds {}
  set means {}
  foreach entry [eco_sram_gates] {
    lassign $entry gate sram
    set clock [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] clocks]
    if {[llength $clock] != 1} {
      error "eco_clock: [$gate getName] is clocked by [llength $clock] clocks"
    }
    if {![dict exists $means [get_name $clock]]} {
      dict set means [get_name $clock] [eco_register_means $clock]
    }
    set feed [dict create gate $gate sram $sram chain [eco_feed_chain $gate] \
                means [dict get $means [get_name $clock]]]
    lassign [eco_feed_timing $feed] slew worst late_offset early_offset
    puts [format "eco_clock: %s clock pin %.1f ps at the slow corner, SRAM pin %+.1f / %+.1f ps from the register mean (slow / fast)" \
            [$gate getName] $slew $late_offset $early_offset]
    if {$slew > $threshold} {
      dict set feed before [list $slew $late_offset $early_offset [eco_describe $feed]]
      lappend feeds $feed
    }
  }
  puts [format "eco_clock: %d of the SRAM gate feeds over %.1f ps, the limit of %.1f ps less its margin" \
          [llength $feeds] $threshold $limit]

  set changed {}
  set placed {}
  set repaired {}
  foreach feed $feeds {
    set gate [dict get $feed gate]
    set best ""
    set existing [expr {[llength [dict get $feed chain]] - 1}]
    for {set count $existing} {$count <= $existing + $::eco_extra_repeaters} {incr count} {
      while {[llength [dict get $feed chain]] - 1 < $count} {
        set feed [eco_add_repeater $feed]
      }
      foreach master $::clock_buffers {
        foreach lead $::eco_feed_leads {
          eco_shape_feed $feed $master $lead
          lassign [eco_feed_timing $feed] slew worst late_offset early_offset
          if {$worst > $threshold || abs($late_offset) > $offset_bound || abs($early_offset) > $offset_bound} {
            continue
          }
          set score [expr {$worst / $threshold + max(abs($late_offset), abs($early_offset)) / $offset_bound}]
          if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $master $lead]
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error [format "eco_clock: no feed of %s with up to %d more repeaters keeps %.1f ps and the SRAM tolerance" \
               [$gate getName] $::eco_extra_repeaters $threshold]
    }
    eco_shape_feed $feed {*}[lrange $best 1 2]
    lappend placed {*}[lrange [dict get $feed chain] 1 end]
    lappend repaired $feed
  }
  if {![llength $repaired]} {
    return {}
  }

  set displacement [eco_place $placed]
  puts [format "eco_clock: %d feed buffers placed, at most %.1f um from their aim" [llength $placed] $displacement]

  # Report on the legal places
  foreach feed $repaired {
    eco_annotate [eco_chain_nets [dict get $feed chain]]
  }
  foreach feed $repaired {
    lassign [dict get $feed before] slew late_offset early_offset shape
    set gate [dict get $feed gate]
    puts "eco_clock: [$gate getName] feed was [expr {$shape eq {} ? {the first buffer alone} : $shape}]"
    puts "eco_clock: [$gate getName] feed is now [eco_describe $feed]"
    lassign [eco_feed_timing $feed] new_slew worst new_late new_early
    puts [format "eco_clock: %s clock pin %.1f -> %.1f ps (feed worst %.1f ps), SRAM pin %+.1f -> %+.1f ps slow, %+.1f -> %+.1f ps fast" \
            [$gate getName] $slew $new_slew $worst $late_offset $new_late $early_offset $new_early]
    foreach net [eco_chain_nets [dict get $feed chain]] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed [$net getName]
    }
  }
  return $changed
}
