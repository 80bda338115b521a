# ---------------------------------------------------------------
# fanout.tcl    Loads of the advance and mode select registers
# ---------------------------------------------------------------

set ::env(CHECK_NAME) fanout
source scripts/load_layout.tcl

set load_limit 32

# Loads reached through buffers and inverters count as the register's own,
# so a repair buffer tree cannot hide a register that was never cloned.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr loads [net_loads [$output getNet]]
        }
      }
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  return $loads
}

# ===============================================================
# Registers by name
# ===============================================================

# Advance enable: adv_q, its copies adv[k] and the pixel bus copies in the
# stripe controller. Mode select: the mode bits of each stage in the
# window accumulator, solver and reconstruction.
set patterns {
  advance {^u_stripe\.adv(_[a-z_]+)?(\[[0-9]+\])*$}
  mode    {(^|\.)u_(window|solver|reconstruct)\.mode_[a-z0-9_]+(\[[0-9]+\])*$}
}
set units {
  advance {u_stripe}
  mode    {u_window u_solver u_reconstruct}
}

set found {}
foreach instance [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$instance getMaster] getName]]} continue
  set register [regsub {\$.*$} [string map {\\ ""} [$instance getName]] ""]
  foreach {kind pattern} $patterns {
    if {![regexp $pattern $register]} continue
    set direct 0
    set loads 0
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr direct [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        incr loads [net_loads $net]
      }
    }
    lappend found [list $loads $direct $kind $register]
  }
}

# ===============================================================
# Report
# ===============================================================

foreach {kind names} $units {
  foreach unit $names {
    set seen 0
    foreach entry $found {
      if {[lindex $entry 2] eq $kind && [string match *$unit.* [lindex $entry 3]]} {
        set seen 1
        break
      }
    }
    if {!$seen} {
      check_fail fanout "no $kind register found in $unit, so the names no longer match the RTL"
    }
  }
}

set found [lsort -integer -decreasing -index 0 $found]
puts [format "%-8s  %6s  %6s  %s" Kind Loads Direct Register]
foreach entry $found {
  lassign $entry loads direct kind name
  puts [format "%-8s  %6d  %6d  %s" $kind $loads $direct $name]
}

set over [lmap entry $found { if {[lindex $entry 0] > $load_limit} { lindex $entry 3 } else continue }]
lassign [lindex $found 0] worst_loads worst_direct worst_kind worst_name
foreach kind {advance mode} {
  set most 0
  foreach entry $found {
    if {[lindex $entry 2] eq $kind} {
      set most [expr {max($most, [lindex $entry 0])}]
    }
  }
  puts "FIGURE fanout_${kind}_max $most"
}
puts "FIGURE fanout_registers [llength $found]"
puts "FIGURE fanout_over_limit [llength $over]"

if {[llength $over]} {
  check_fail fanout "[llength $over] of [llength $found] registers drive more than $load_limit loads, worst $worst_name with $worst_loads"
}
puts "PASS fanout: [llength $found] registers, worst $worst_name with $worst_loads loads (limit $load_limit)"
