# ---------------------------------------------------------------
# idle_power.tcl    Standard-cell power in blanking against full load
# ---------------------------------------------------------------

set ::env(CHECK_NAME) idle-power
source scripts/load_layout.tcl

set idle_limit_pct 15.0
set scope hru_tb/dut
set report_dir [file dirname $::env(IDLE_SAIF)]

foreach variable {FULL_SAIF IDLE_SAIF WORKLOAD_LOG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    check_fail idle-power "$variable is not set or its file is missing"
  }
}

# ===============================================================
# Windows of the workload run
# ===============================================================

set handle [open $::env(WORKLOAD_LOG)]
set log [read $handle]
close $handle
foreach figure {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
  if {![regexp "FIGURE $figure (\[0-9.\]+)" $log -> value]} {
    check_fail idle-power "$::env(WORKLOAD_LOG) gives no $figure"
  }
  set window($figure) $value
}
if {![regexp {BENCH PASS} $log]} {
  check_fail idle-power "the workload run on the netlist did not pass"
}

# ===============================================================
# Power of each window
# ===============================================================

# report_power groups the macros apart, so standard-cell power is the
# total less the Macro and Pad groups.
proc window_power {name saif} {
  global scope report_dir
  read_saif -scope $scope $saif

  set annotation $report_dir/$name.annotation.txt
  report_activity_annotation > $annotation
  set handle [open $annotation]
  set text [read $handle]
  close $handle
  if {![regexp {saif\s+([0-9]+)} $text -> annotated] || ![regexp {unannotated\s+([0-9]+)} $text -> missing]} {
    check_fail idle-power "cannot read the annotation counts in $annotation"
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "NOTE %s window: %d pins annotated from %s, %d not (%.1f%%)" $name $annotated $saif $missing $share]
  if {$share < 95.0} {
    check_fail idle-power "only [format %.1f $share]% of pins have activity in the $name window, so the netlist and the layout differ"
  }

  set report $report_dir/$name.power.json
  report_power -digits 4 -format json > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text -> watts]} {
      check_fail idle-power "no $group total in $report"
    }
    dict set power $group [expr {$watts * 1e3}]
  }
  dict set power Cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
  return $power
}

set full [window_power full $::env(FULL_SAIF)]
set idle [window_power idle $::env(IDLE_SAIF)]

# ===============================================================
# Report
# ===============================================================

puts ""
puts "Power at $corners from the workload run on the netlist of $check_db"
puts [format "Full load  %.3f to %.3f ns" $window(full_start_ns) $window(full_end_ns)]
puts [format "Idle       %.3f to %.3f ns (blanking, clock running)" $window(idle_start_ns) $window(idle_end_ns)]
puts ""
puts [format "%-16s  %10s  %10s" "Group (mW)" "Full load" "Idle"]
foreach group {Sequential Combinational Clock Cells Macro Total} {
  set label [expr {$group eq "Cells" ? "Standard cells" : $group}]
  puts [format "%-16s  %10.3f  %10.3f" $label [dict get $full $group] [dict get $idle $group]]
}
puts ""

set full_cells [dict get $full Cells]
set idle_cells [dict get $idle Cells]
if {$full_cells <= 0.0} {
  check_fail idle-power "full-load standard-cell power reads $full_cells mW"
}
set ratio [expr {100.0 * $idle_cells / $full_cells}]

puts [format "FIGURE full_cell_power_mw %.3f" $full_cells]
puts [format "FIGURE idle_cell_power_mw %.3f" $idle_cells]
puts [format "FIGURE idle_power_pct %.2f" $ratio]

if {$ratio > $idle_limit_pct} {
  check_fail idle-power [format "idle standard-cell power is %.2f%% of full load, over %.0f%%" $ratio $idle_limit_pct]
}
puts [format "PASS idle-power: idle standard-cell power is %.2f%% of full load (limit %.0f%%)" $ratio $idle_limit_pct]
