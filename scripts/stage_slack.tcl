# ---------------------------------------------------------------
# stage_slack.tcl    Worst setup slack of each pipeline stage
# ---------------------------------------------------------------

set ::env(CHECK_NAME) stage-slack
source scripts/load_layout.tcl

set table_file [expr {[info exists ::env(STAGE_TABLE)] ? $::env(STAGE_TABLE) : "$build_dir/stage_slack.txt"}]
set balance_ps 70.0
set first_stage 2
set last_stage 35

if {[get_property [get_clocks clk] period] != 709.0} {
  check_fail stage-slack "clk period reads [get_property [get_clocks clk] period], not 709 ps"
}

# ===============================================================
# Endpoint slack by stage
# ===============================================================

# Each register takes the stage of the last sNN in its name. Line-store
# registers of s02 to s04 and the SRAM pins time the macros, and s01 and
# s36 time the ports, so they are listed but not held to the balance.
set unconstrained 0
set count {}
set worst {}
set open {}
foreach pin [all_registers -data_pins] {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  set port [get_property $pin name]
  set cell [get_property $instance ref_name]

  if {$cell eq $sram_master} {
    set group "SRAM pins"
  } elseif {[string match ICG* $cell]} {
    set group "clock gate enables"
  } elseif {$port ne "D"} {
    continue
  } elseif {![regexp {.*(?:^|[._])s([0-9][0-9])(?![0-9])} [regsub {\$.*$} $name ""] -> stage]} {
    set group "control"
  } else {
    scan $stage %d number
    if {$number == 1 || $number == 36} {
      set group "s$stage port"
    } elseif {$number >= 2 && $number <= 4 && [string match u_line.* $name]} {
      set group "s$stage line store"
    } elseif {$number < $first_stage || $number > $last_stage} {
      check_fail stage-slack "$name names stage s$stage, outside s01 to s36"
    } else {
      set group "s$stage"
    }
  }

  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    incr unconstrained
    dict incr open $group
    continue
  }
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack [get_full_name $pin]]
  }
}

# ===============================================================
# Balance
# ===============================================================

set missing {}
set datapath {}
for {set number $first_stage} {$number <= $last_stage} {incr number} {
  set group [format s%02d $number]
  if {[dict exists $worst $group]} {
    lappend datapath $group
  } else {
    lappend missing $group
  }
}
if {[llength $missing]} {
  check_fail stage-slack "no timed datapath endpoint in [join $missing {, }]"
}

set block_worst [tcl::mathfunc::min {*}[lmap group $datapath { lindex [dict get $worst $group] 0 }]]
set spread 0.0
set unbalanced {}
foreach group $datapath {
  set above [expr {[lindex [dict get $worst $group] 0] - $block_worst}]
  set spread [expr {max($spread, $above)}]
  if {$above > $balance_ps} {
    lappend unbalanced $group
  }
}

# ===============================================================
# Table
# ===============================================================

set lines {}
lappend lines "Worst setup slack by pipeline stage, clk at SS, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clock"
lappend lines "Layout $check_db, parasitics $parasitics"
lappend lines ""
lappend lines [format "%-20s  %-10s  %9s  %10s  %10s  %s" Stage Class Endpoints "Slack (ps)" "Above (ps)" "Worst endpoint"]
foreach group [lsort [dict keys $worst]] {
  set class aside
  set above ""
  if {$group in $datapath} {
    set class datapath
    set above [format %.1f [expr {[lindex [dict get $worst $group] 0] - $block_worst}]]
  }
  lassign [dict get $worst $group] slack endpoint
  lappend lines [format "%-20s  %-10s  %9d  %10.1f  %10s  %s" $group $class [dict get $count $group] $slack $above $endpoint]
}
lappend lines ""
lappend lines "Unconstrained register data pins: $unconstrained"
dict for {group number} $open {
  lappend lines [format "  %-20s  %d" $group $number]
}
lappend lines [format "Worst datapath stage slack %.1f ps, largest stage above it %.1f ps, limit %.0f ps" $block_worst $spread $balance_ps]

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "wrote $table_file"

# ===============================================================
# Figures and verdict
# ===============================================================

foreach group $datapath {
  puts [format "FIGURE stage_slack_%s_ps %.1f" $group [lindex [dict get $worst $group] 0]]
}
puts [format "FIGURE stage_slack_worst_ps %.1f" $block_worst]
puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]

if {[llength $unbalanced]} {
  check_fail stage-slack "[llength $unbalanced] datapath stages more than $balance_ps ps above the worst ([join $unbalanced {, }])"
}
puts [format "PASS stage-slack: every datapath stage within %.1f ps of the worst" $spread]
