# ---------------------------------------------------------------
# hold_padding.tcl    Hold buffers by path type, stage and skew
# ---------------------------------------------------------------

set ::env(CHECK_NAME) hold-padding
source scripts/load_layout.tcl

set hold_pattern {^hold[0-9]+$}

proc is_hold_buffer {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc value_or_zero {table key {zero 0}} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $zero}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc register_stage {name} {
  if {[regexp {.*(?:^|[._])s([0-9][0-9])(?![0-9])} [regsub {\$.*$} $name ""] -> stage]} {
    return s$stage
  }
  return control
}

# Register group: the name without bit index and synthesis suffix
proc register_group {name} {
  return [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [string map {\\ ""} $name] ""] ""]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# ===============================================================
# Endpoints behind each hold buffer
# ===============================================================

proc hold_endpoints {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[is_hold_buffer $load]} {
      lappend found {*}[hold_endpoints $load]
    } else {
      lappend found $term
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Source of a pin's net through buffers alone: a register, a port, a
# macro or a logic gate.
proc buffered_source {term} {
  set net [$term getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 64} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list register [$inst getName]]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list macro [$inst getName]]
    }
    if {![is_buffer $inst]} {
      return [list logic [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  return [list none ""]
}

proc clock_net_name {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}

proc clock_pin_arrival {inst edge} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    return ""
  }
  return [get_property [sta::db_to_sta_pin $term] arrival_${edge}_rise]
}

# ===============================================================
# Classification
# ===============================================================

set buffers 0
set by_type {}
set by_stage {}
set by_group {}
set skew_sum {}
set skew_count {}
set same_leaf {}
set seen_ends {}

foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  set ends [hold_endpoints $inst]
  set end [lindex $ends 0]
  if {$end eq ""} {
    dict incr by_type "no load"
    continue
  }
  if {[string match *dbBTerm* $end] || [catch {$end getInst}]} {
    dict incr by_type "output port"
    continue
  }
  set load   [$end getInst]
  set pin    [[$end getMTerm] getName]
  set master [[$load getMaster] getName]
  lassign [buffered_source $end] source_kind source_name

  if {[$load getMaster] ne "NULL" && [[$load getMaster] isBlock]} {
    set type "SRAM input"
  } elseif {[regexp {^ICG} $master]} {
    set type "clock gate enable"
  } elseif {[is_register $load] && $pin eq "SI"} {
    set type "scan stitching"
  } elseif {[is_register $load] && $source_kind eq "register"} {
    set type "register to register, no logic"
  } elseif {[is_register $load] && $source_kind eq "port"} {
    set type "port input"
  } elseif {[is_register $load]} {
    set type "through logic"
  } else {
    set type "inside logic"
  }
  dict incr by_type $type

  # Launch and capture of the worst early path through the buffer
  if {$type in {"through logic" "inside logic"}} {
    set through [sta::db_to_sta_pin [$inst findITerm Y]]
    set path [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$path ne ""} {
      set start [get_property $path startpoint]
      set finish [get_property $path endpoint]
      set start_inst [sta::sta_to_db_inst [get_property $start instance]]
      set finish_inst [sta::sta_to_db_inst [get_property $finish instance]]
      if {$start_inst ne "NULL" && $finish_inst ne "NULL" && [is_register $start_inst] && [is_register $finish_inst]} {
        set load $finish_inst
        set source_kind register
        set source_name [$start_inst getName]
        set pin [get_property $finish name]
      }
    }
  }

  if {[is_register $load]} {
    set name [$load getName]
    dict incr by_stage [register_stage $name]
    dict incr by_group [list $type [register_group $name]]
    if {$source_kind eq "register" && ![dict exists $seen_ends [list $name $pin]]} {
      dict set seen_ends [list $name $pin] 1
      set launch [$block findInst $source_name]
      set late  [clock_pin_arrival $load max]
      set early [clock_pin_arrival $launch min]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        dict set skew_sum $type [expr {[value_or_zero $skew_sum $type 0.0] + $late - $early}]
        dict incr skew_count $type
        if {[clock_net_name $load] eq [clock_net_name $launch]} {
          dict incr same_leaf $type
        }
      }
    }
  }
}

# ===============================================================
# Register pairs without logic, padded or not
# ===============================================================

# Every register whose D or SI is driven through buffers alone by
# another register, and whether the two share a leaf net.
set pairs {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach pin {D SI} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lassign [buffered_source $term] kind name
    if {$kind ne "register"} continue
    set launch [$block findInst $name]
    set key [expr {$pin eq "SI" ? "scan" : "data"}]
    dict incr pairs "$key total"
    if {[clock_net_name $launch] eq [clock_net_name $inst]} {
      dict incr pairs "$key same leaf"
    }
  }
}

# ===============================================================
# Report
# ===============================================================

puts ""
puts "Hold buffers in $check_db: $buffers"
puts ""
puts [format "%-34s  %7s  %10s  %10s" "Path type" Buffers "Ends" "Skew (ps)"]
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $by_type] {
  set ends [value_or_zero $skew_count $type 0]
  set skew [expr {$ends ? [format %.1f [expr {[dict get $skew_sum $type] / $ends}]] : "-"}]
  set shared [value_or_zero $same_leaf $type 0]
  puts [format "%-34s  %7d  %10s  %10s  same leaf %s" $type $count $ends $skew $shared]
  puts [format "FIGURE hold_buffers_%s %d" [string map {" " _ "," ""} $type] $count]
}
puts ""
puts "By stage of the capturing register"
foreach {stage count} [lsort -stride 2 -index 0 $by_stage] {
  puts [format "  %-8s %6d" $stage $count]
}
puts ""
puts "Largest register groups"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_group] 0 59] {
  puts [format "  %6d  %-32s %s" $count [lindex $key 0] [lindex $key 1]]
}
puts ""
puts "Register pairs without logic"
dict for {key count} $pairs {
  puts [format "  %-16s %6d" $key $count]
}

