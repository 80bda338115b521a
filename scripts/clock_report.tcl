# ---------------------------------------------------------------
# clock_report.tcl    Clock insertion, skew and port register arrival
# ---------------------------------------------------------------

set ::env(CHECK_NAME) clock-report
source scripts/load_layout.tcl

set corner     [lindex $corners 0]
set mode       [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : [file rootname [file tail [lindex $check_sdc 0]]]}]
set port_ps    30.0
set insertion_ps 350.0
set leaf_um    20.0
set sram_ps    30.0
set failures   {}

if {[llength $corners] != 1} {
  check_fail clock-report "one corner a run, not $corners"
}
if {!$::clock_tree_built} {
  check_fail clock-report "$check_db has no clock tree, so insertion and skew cannot be read"
}

# ===============================================================
# Clock tree pins
# ===============================================================

# The tree is walked from each clock port through every cell that passes
# the clock on: buffers, inverters, muxes and other gates, and the clock
# pins of clock gates. Registers and macros are its sinks.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

proc tree_pins {port_name} {
  set tree {}
  set sinks {}
  set seen {}
  set nets [get_nets -of_objects [get_ports $port_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $seen [get_full_name $pin]]} continue
        dict set seen [get_full_name $pin] 1
        lappend tree $pin
        set instance [get_property $pin instance]
        set sequential [get_property [get_property $instance liberty_cell] is_sequential]
        if {[dict exists $::register_cells [get_full_name $instance]]
            || ($sequential && [get_property $pin lib_pin_name] ne "CLK")} {
          lappend sinks $pin
          continue
        }
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
          lappend tree $output
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    set nets $next
  }
  return [list $tree $sinks]
}

# ===============================================================
# Latency of each sink
# ===============================================================

# Port registers are found by walking the logic from each pixel, APB and
# scan port to the first register, forward from inputs and back from
# outputs.
proc port_registers {block} {
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || ![regexp {^(in_|out_|apb_|scan_in|scan_out)} $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        set master [[$instance getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set found [string map {\\ ""} [$instance getName]] 1
        } elseif {![regexp {^ICG} $master] && ![[$instance getMaster] isBlock] && ![dict exists $seen [$instance getName]]} {
          dict set seen [$instance getName] 1
          foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set forward $next
  }
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set instance [$iterm getInst]
        set master [[$instance getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set found [string map {\\ ""} [$instance getName]] 1
        } elseif {![regexp {^(ICG|TIE)} $master] && ![[$instance getMaster] isBlock] && ![dict exists $seen [$instance getName]]} {
          dict set seen [$instance getName] 1
          foreach input [$instance getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
    }
    set backward $next
  }
  return $found
}
set port_cells [port_registers $block]
puts "NOTE [dict size $port_cells] port registers"

set worst_slew 0.0
set worst_slew_pin ""
set tree_pin_count 0
set measured {}

# The clock path transition limit is taken from whichever constraint file
# sets it, the last one winning as in the timer. A line that sets it and
# cannot be read fails the check, so that no limit is dropped unseen.
set slew_limit ""
foreach file $check_sdc {
  set handle [open $file]
  set sdc_text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text] {
    set value ""
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq ""} {
      check_fail clock-report "no limit read from '$line' in $file"
    }
    set slew_limit $value
    set slew_file $file
  }
}
if {$slew_limit ne ""} {
  puts "NOTE the constraints limit clock path slew to $slew_limit ps ($slew_file)"
} else {
  puts "NOTE the constraints set no max transition on clock paths, so no clock slew limit is checked here"
}

puts ""
puts "Clock tree at $corner in $mode, $check_db"
puts [format "%-6s  %6s  %10s  %10s  %10s  %10s  %6s  %12s" Clock Sinks "Early (ps)" "Late (ps)" "Mean (ps)" "Skew (ps)" Ports "Port off (ps)"]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} continue
  # Every clock of the constraints rises at 0 (no -waveform).
  set rise 0.0
  lassign [tree_pins [get_full_name [lindex $sources 0]]] tree sinks

  foreach pin $tree {
    dict set measured [get_full_name $pin] 1
    incr tree_pin_count
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      lappend failures "no slew at clock tree pin [get_full_name $pin]"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      lappend failures [format "clock slew %.1f ps at %s over %s ps" $slew [get_full_name $pin] $slew_limit]
    }
  }

  set latencies {}
  set register_latencies {}
  set sram_latencies {}
  set early_min ""
  set late_max ""
  foreach pin $sinks {
    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    set is_macro [expr {$cell eq $sram_master}]
    if {!$is_macro && ![regexp {^(DFF|SDF)} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      lappend failures "no clock arrival at [get_full_name $pin]"
      continue
    }
    set early [expr {$early - $rise}]
    set late [expr {$late - $rise}]
    set middle [expr {($early + $late) / 2.0}]
    dict set latencies [get_full_name $pin] $middle
    if {$is_macro} {
      dict set sram_latencies [get_full_name $pin] $middle
    } else {
      dict set register_latencies [string map {\\ ""} [get_full_name $instance]] $middle
    }
    if {$early_min eq "" || $early < $early_min} { set early_min $early }
    if {$late_max eq "" || $late > $late_max} { set late_max $late }
  }
  if {![dict size $register_latencies]} {
    lappend failures "$clock_name reaches no register"
    continue
  }

  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $register_latencies]] / [dict size $register_latencies]}]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

  set port_count 0
  set port_off 0.0
  set port_worst ""
  dict for {name middle} $register_latencies {
    if {![dict exists $port_cells $name]} continue
    incr port_count
    set off [expr {abs($middle - $mean)}]
    if {$off > $port_off} {
      set port_off $off
      set port_worst $name
    }
    if {$off > $port_ps} {
      lappend failures [format "%s port register %s arrives %.1f ps from the mean" $clock_name $name [expr {$middle - $mean}]]
    }
  }
  if {$port_count == 0 && $clock_name eq "clk"} {
    lappend failures "no port register found on clk"
  }
  # SRAM clock pins against the register mean
  set sram_off 0.0
  set sram_worst ""
  dict for {name middle} $sram_latencies {
    set off [expr {$middle - $mean}]
    if {abs($off) >= abs($sram_off)} {
      set sram_off $off
      set sram_worst $name
    }
    if {abs($off) > $sram_ps} {
      lappend failures [format "%s SRAM clock pin %s arrives %.1f ps from the register mean" $clock_name $name $off]
    }
  }

  # The cap protects the root gate's enable, which is launched by a
  # register, so it binds the registers' arrival and not the macro pins'.
  set register_late [tcl::mathfunc::max {*}[dict values $register_latencies]]
  if {$clock_name eq "clk" && $corner eq "SS" && $register_late > $insertion_ps} {
    lappend failures [format "clk insertion delay %.1f ps at the registers at SS, over %.0f ps" $register_late $insertion_ps]
  }

  puts [format "%-6s  %6d  %10.1f  %10.1f  %10.1f  %10.1f  %6d  %12.1f" $clock_name [llength $values] $early_min $late_max $mean $skew $port_count $port_off]
  set tag ${clock_name}_${mode}_${corner}
  puts [format "FIGURE clock_insertion_%s_ps %.1f" $tag $late_max]
  puts [format "FIGURE clock_register_insertion_%s_ps %.1f" $tag $register_late]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $tag $skew]
  puts [format "FIGURE port_register_offset_%s_ps %.1f" $tag $port_off]
  if {$port_worst ne ""} {
    puts "NOTE $clock_name port register furthest from the mean: $port_worst"
  }
  if {$sram_worst ne ""} {
    puts [format "FIGURE sram_clock_offset_%s_ps %.1f" $tag $sram_off]
    puts "NOTE $clock_name SRAM clock pin furthest from the mean: $sram_worst"
  } elseif {$clock_name eq "clk"} {
    lappend failures "no SRAM clock pin found on clk"
  }
}
puts [format "FIGURE clock_slew_worst_%s_%s_ps %.1f" $mode $corner $worst_slew]
puts "NOTE largest clock tree slew at $worst_slew_pin"

# Every pin that the timer counts in a clock network must be one that
# the walk measured.
set network_count 0
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr network_count
  if {![dict exists $measured [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
puts "NOTE $tree_pin_count clock tree pins measured, $network_count pins in the timer's clock networks"
foreach pin [lrange $missed 0 9] {
  lappend failures "clock network pin $pin is not on the walked tree"
}
if {[llength $missed] > 10} {
  lappend failures "[expr {[llength $missed] - 10}] more clock network pins are not on the walked tree"
}

# ===============================================================
# SRAM clock leaf buffers
# ===============================================================

set micron [$block getDbUnitsPerMicron]
set leaf_worst 0.0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $sram_master} continue
  set pin [$instance findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    lappend failures "[$instance getName] has no clock net"
    continue
  }
  set pin_box [$pin getBBox]
  set distance ""
  foreach driver [[$pin getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0) \
                       + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / $micron}]
  }
  if {$distance eq ""} {
    lappend failures "the clock pin of [$instance getName] has no driver"
    continue
  }
  set leaf_worst [expr {max($leaf_worst, $distance)}]
  if {$distance > $leaf_um} {
    lappend failures [format "the clock driver of %s is %.1f um from its pin" [$instance getName] $distance]
  }
}
puts [format "FIGURE sram_leaf_distance_um %.1f" $leaf_worst]

# ===============================================================
# Verdict
# ===============================================================

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "MISS $failure"
  }
  check_fail clock-report "[llength $failures] misses at $corner in $mode"
}
puts "PASS clock-report: $corner in $mode"
