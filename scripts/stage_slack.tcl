# ---------------------------------------------------------------
# stage_slack.tcl    Worst slack of each pipeline stage
# ---------------------------------------------------------------

set ::env(CHECK_NAME) stage-slack
source scripts/load_layout.tcl

set table_file [expr {[info exists ::env(STAGE_TABLE)] ? $::env(STAGE_TABLE) : "$build_dir/stage_slack.txt"}]
set list_file  [expr {[info exists ::env(STAGE_LIST)] ? $::env(STAGE_LIST) : ""}]

# Setup is the balance check. Hold, at the corner loaded, only lists the
# worst path of each stage for the stage table.
set check [expr {[info exists ::env(STAGE_CHECK)] ? $::env(STAGE_CHECK) : "setup"}]
if {$check ni {setup hold}} {
  check_fail stage-slack "STAGE_CHECK is $check, not setup or hold"
}
set slack_property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set path_delay     [expr {$check eq "setup" ? "max" : "min"}]
set balance_ps 70.0
set first_stage 2
set last_stage 35

# The core period of the configuration checked: 709 ps, or 666 ps for the
# 1.5 GHz grade (STAGE_PERIOD)
set period [expr {[info exists ::env(STAGE_PERIOD)] ? double($::env(STAGE_PERIOD)) : 709.0}]
if {[get_property [get_clocks clk] period] != $period} {
  check_fail stage-slack "clk period reads [get_property [get_clocks clk] period], not [format %.0f $period] ps"
}

# ===============================================================
# Endpoint slack by stage
# ===============================================================

# Each register takes the stage of the last sNN in its name. Line-store
# registers of s02 to s04 and the SRAM pins time the macros, and s01 and
# s36 time the ports, so they are listed but not held to the balance.
set apb_pins {}
foreach pin [all_registers -clock pclk -data_pins] {
  dict set apb_pins [get_full_name $pin] 1
}

set unconstrained 0
set count {}
set worst {}
set open {}
# Clock-gate enables are latch inputs, which the register data pins leave
# out, so they are added by cell.
set endpoint_pins [all_registers -data_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend endpoint_pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
}

foreach pin $endpoint_pins {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  set port [get_property $pin name]
  set cell [get_property $instance ref_name]

  if {$cell eq $sram_master} {
    set group "SRAM pins"
  } elseif {[string match ICG* $cell]} {
    # Gate enables by class: the root and free-running gates at the top of
    # the tree, the gates of the SRAM slots and reads, the output skid
    # buffer's gates, and the stage and control gates of the pipeline
    if {[regexp {^u_(root|free)_gate[0-9]*\.} $name]} {
      set group "gate enables, root"
    } elseif {[regexp {u_skid[0-9]_gate\.} $name]} {
      set group "gate enables, skid"
    } elseif {[regexp {u_gate_read\.|u_slot[0-9]_(hi|lo)\.u_gate\.} $name]} {
      set group "gate enables, SRAM"
    } else {
      set group "gate enables, stage"
    }
  } elseif {$port ne "D"} {
    continue
  } elseif {[dict exists $apb_pins [get_full_name $pin]]} {
    set group "APB (pclk)"
  } elseif {[string match u_config.* $name]} {
    set group "settings (clk)"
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

  set slack [get_property $pin $slack_property]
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
# Start of each worst path
# ===============================================================

set start {}
foreach group [dict keys $worst] {
  set endpoint [lindex [dict get $worst $group] 1]
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $path_delay] 0]
  if {$path eq ""} {
    check_fail stage-slack "no $check path reaches $endpoint"
  }
  dict set start $group [get_full_name [get_property $path startpoint]]
}

# ===============================================================
# Table
# ===============================================================

set lines {}
lappend lines "Worst $check slack by pipeline stage, clk at $corners, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clock"
lappend lines "Layout $check_db, parasitics $parasitics"
lappend lines ""
lappend lines [format "%-20s  %-10s  %9s  %10s  %10s  %s" Stage Class Endpoints "Slack (ps)" "Above (ps)" "Worst endpoint"]
set listed {}
foreach group [lsort [dict keys $worst]] {
  set class aside
  set above ""
  if {$group in $datapath} {
    set class datapath
    set above [format %.1f [expr {[lindex [dict get $worst $group] 0] - $block_worst}]]
  }
  lassign [dict get $worst $group] slack endpoint
  lappend lines [format "%-20s  %-10s  %9d  %10.1f  %10s  %s" $group $class [dict get $count $group] $slack $above $endpoint]
  lappend listed [join [list $group $class [dict get $count $group] [format %.1f $slack] [dict get $start $group] $endpoint] \t]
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

# tab-separated list for the stage table of the documents
if {$list_file ne ""} {
  file mkdir [file dirname $list_file]
  set handle [open $list_file w]
  puts $handle "# $check at $corners, layout $check_db, parasitics $parasitics"
  puts $handle [join $listed \n]
  close $handle
  puts "wrote $list_file"
}

# ===============================================================
# Figures and verdict
# ===============================================================

if {$check eq "hold"} {
  puts [format "FIGURE stage_hold_worst_ps %.1f" [tcl::mathfunc::min {*}[lmap group [dict keys $worst] { lindex [dict get $worst $group] 0 }]]]
  puts "PASS stage-slack: hold listed for [dict size $worst] groups at $corners"
  exit 0
}

foreach group $datapath {
  puts [format "FIGURE stage_slack_%s_ps %.1f" $group [lindex [dict get $worst $group] 0]]
}
puts [format "FIGURE stage_slack_worst_ps %.1f" $block_worst]
puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]

if {[llength $unbalanced]} {
  check_fail stage-slack "[llength $unbalanced] datapath stages more than $balance_ps ps above the worst ([join $unbalanced {, }])"
}
puts [format "PASS stage-slack: every datapath stage within %.1f ps of the worst" $spread]
