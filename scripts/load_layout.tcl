# ---------------------------------------------------------------
# load_layout.tcl    Layout, libraries and constraints for the checks
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

proc check_fail {name text} {
  puts "FAIL $name: $text"
  exit 1
}

foreach variable {CHECK_NAME CHECK_DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL check: $variable is not set"
    exit 1
  }
}
set check_name $::env(CHECK_NAME)
set check_db   $::env(CHECK_DB)
set corners    [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "SS"}]

# CHECK_SDC may list several files, which are read in their order, so
# that a later one adds to the mode's own constraints.
set check_sdc  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
if {![llength $check_sdc]} {
  check_fail $check_name "CHECK_SDC names no file"
}

foreach file [list $check_db {*}$check_sdc] {
  if {![file exists $file]} {
    check_fail $check_name "$file is missing"
  }
}

# ===============================================================
# Libraries by corner
# ===============================================================

# One file for each group and Vt. The kit carries two RVT SIMPLE files at
# FF, so the older one, which matches the other corners, is taken.
proc corner_libraries {corner} {
  global platform_dir sram_lib
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        check_fail $::check_name "no $group $vt library at $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $sram_lib
  return $files
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libraries $corners] {
    read_liberty $file
  }
}

# ===============================================================
# Layout
# ===============================================================

if {[file extension $check_db] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_def $check_db
} else {
  read_db $check_db
}
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ===============================================================
# Clock tree
# ===============================================================

# A tree is taken to exist once a buffer or inverter drives register
# clock pins. CLOCK_TREE=0 or 1 overrides the finding.
set tree_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      set clocked 1
    }
  }
  if {$clocked && $driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [$driver getName]]} {
    incr tree_drivers
  }
}
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) ne ""} {
  set ::clock_tree_built $::env(CLOCK_TREE)
  puts "NOTE clock tree taken as [expr {$::clock_tree_built ? {built} : {absent}}] by CLOCK_TREE"
} else {
  set ::clock_tree_built [expr {$tree_drivers > 0}]
}

# ===============================================================
# Timer
# ===============================================================

# Settings of the layout tool's own timer, kept with the tools
source tools/check_timer.tcl

# ===============================================================
# Parasitics
# ===============================================================

# A routed layout's parasitics are read before the constraints, as
# sign-off reads them. The constraints count the port delays from the
# register nearest the mean clock arrival, which is chosen while they are
# read. Without parasitics another register was taken, 5.8 ps early at FF on
# release 1.1, and port hold read that much low.
#
# A routed layout must come with the flow's extraction. The layout tool's
# own reads about a tenth more wire capacitance than sign-off's, and a
# check that fell back on it would move its figures without a word.
source $platform_dir/setRC.tcl

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set parasitics "SPEF $::env(CHECK_SPEF)"
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } else {
    read_spef $::env(CHECK_SPEF)
  }
} elseif {$routed} {
  check_fail $check_name "$check_db is routed but CHECK_SPEF names no extraction"
} else {
  set parasitics "estimated from placement"
}

# ===============================================================
# Constraints
# ===============================================================

foreach file $check_sdc {
  read_sdc $file
}

# Placement estimates come after the constraints, which name the clock
# nets that take the clock wire values.
if {$parasitics eq "estimated from placement"} {
  estimate_parasitics -placement
}

puts "NOTE layout $check_db, constraints $check_sdc, corners $corners"
puts "NOTE parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {built} : {absent}}] ($tree_drivers leaf nets driven by buffers)"
