# ---------------------------------------------------------------
# grade.tcl    1.5 GHz grade: Vt change on the routed layout of release 1.1
# ---------------------------------------------------------------

# The grade keeps release 1.1's routed layout and closes it at 666 ps by
# giving cells on short paths a faster Vt twin at their own size (RVT to
# LVT, LVT to SLVT), whose pins and outline are those of the start cell,
# so that no wire moves. Clock buffers and clock gates keep their masters,
# so that the tree keeps its insertion and skew. A change that breaks hold
# at any corner goes back and stays back.

source flow/settings.tcl
set_thread_count $thread_count

set grade_dir  $::env(GRADE_DIR)
set grade_sdc  $::env(GRADE_SDC)
set start_odb  $::env(GRADE_START)
set start_spef $::env(GRADE_START_SPEF)

# ===============================================================
# Targets
# ===============================================================

# Setup slack that every endpoint reaches at SS in this timer, above the
# zero of the specification by a margin for the difference between this
# timer and sign-off's (within 1.4 ps at the same endpoints, run record
# loader_01a)
set setup_target     2.5
# An endpoint may end no lower in hold than this floor, or than it started
# where that was less.
set hold_floor       4.0
# Clock bounds of the specification, less the same margin
set insertion_cap    348.0
# Share of the delay that a cell's stage loses one Vt step faster, at SS
# (0.81 to 0.85 of the delay in the kit's SS tables), taken low so that a
# round rather adds too little than too much
set step_gain        0.14
set setup_rounds     40

read_db $start_odb

# The timer takes the inputs of a gate that share a net one by one, as
# sign-off does.
source tools/check_timer.tcl

# ===============================================================
# Libraries and constraints
# ===============================================================

set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend typical_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
  }
}
lappend typical_libs $sram_lib

define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Parasitics come before the constraints, whose port delays count from
# the register nearest the mean clock arrival of the extracted layout.
foreach corner {slow typical fast} {
  read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
foreach sdc $grade_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ===============================================================
# Start
# ===============================================================

remove_fillers

set start_master {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
}
puts "grade: [dict size $start_master] cells in the start layout, fill removed"

proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire getLength] [$wire count]]
}
set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_digest $net]
}

# Endpoints: register data pins, clock gate enables, SRAM inputs and
# outputs
set endpoints {}
foreach pin [all_registers -data_pins] {
  dict set endpoints [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && $master ne $sram_master} continue
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK clk}} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
}
foreach port [all_outputs] {
  dict set endpoints [get_full_name $port] $port
}
set endpoints [dict values $endpoints]
puts "grade: [llength $endpoints] endpoints"

proc endpoint_slacks {} {
  set slacks {}
  foreach pin $::endpoints {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Worst setup, and the endpoints below zero and below -10 ps
proc summary {slacks} {
  set worst 1e9
  set worst_hold 1e9
  set below_0 0
  set below_10 0
  set tns 0.0
  dict for {name pair} $slacks {
    lassign $pair setup hold
    if {$setup ne ""} {
      set worst [expr {min($worst, $setup)}]
      if {$setup < 0} { incr below_0; set tns [expr {$tns + $setup}] }
      if {$setup < -10} { incr below_10 }
    }
    if {$hold ne ""} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  return [format "worst setup %.2f ps, %d endpoints below 0 and %d below -10 ps, total %.1f ps; worst hold %.2f ps" \
            $worst $below_0 $below_10 $tns $worst_hold]
}

set start_slacks [endpoint_slacks]
puts "grade: start at 666 ps, [summary $start_slacks]"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 2 -format end

# ===============================================================
# Clock network
# ===============================================================

# Cells that carry a clock: buffers and clock gates from each clock port.
# They keep their masters.
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master] || [dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "grade: [dict size $clock_cells] clock cells keep their masters"

# Nets of the clock path of each register, from its clock pin up the tree
proc trace_clock_nets {inst} {
  set nets {}
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    return {}
  }
  set net [$term getNet]
  while {$net ne "NULL" && [llength $nets] < 64} {
    lappend nets [$net getName]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![dict exists $::clock_cells [$driver getName]]} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $nets
}

# ===============================================================
# Options of each cell
# ===============================================================

proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

set allowed {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  if {[get_property $lib_cell dont_use]} continue
  dict set allowed [get_name $lib_cell] 1
}

proc pin_shapes {master_name} {
  set shapes {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The twins of a master that are faster than it, fastest first, then the
# master itself: SLVT, LVT, RVT down to the start's Vt. A twin counts only
# with the start cell's pin shapes and width, so that no wire changes.
proc cell_options {master} {
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
    return {}
  }
  if {[string match TIE* $family]} {
    return {}
  }
  set order {SL L R}
  set list {}
  foreach twin_vt [lrange $order 0 [expr {[lsearch $order $vt] - 1}]] {
    set twin ${family}x${drive}_ASAP7_75t_${twin_vt}
    if {![dict exists $::allowed $twin] || [pin_shapes $twin] ne [pin_shapes $master]
        || [master_width $twin] != [master_width $master]} {
      continue
    }
    lappend list $twin
  }
  if {![llength $list]} {
    return {}
  }
  return [list {*}$list $master]
}

set options {}
set choice {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
  set list [cell_options [[$inst getMaster] getName]]
  if {[llength $list]} {
    dict set options $name $list
    dict set choice $name [expr {[llength $list] - 1}]
  }
}
puts "grade: [dict size $options] cells with a faster twin"

proc sta_inst {name} {
  return [sta::db_inst_to_sta [$::block findInst $name]]
}

proc set_choice {name index} {
  dict set ::choice $name $index
  set master [lindex [dict get $::options $name] $index]
  set inst [$::block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [sta_inst $name] $master
  }
}

proc changed {name} {
  return [expr {[dict exists $::choice $name] && [dict get $::choice $name] < [llength [dict get $::options $name]] - 1}]
}

proc db_instance {cell} {
  set name [get_full_name $cell]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Cells of the worst path to an endpoint, with the delay of each one's
# stage on the path. The path starts at the launching register's output,
# whose stage is its clock-to-output delay. A capturing register is listed
# with the stage that one Vt step of its setup time is taken to be worth.
set capture_gain 2.0
proc path_cells {pin delay} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path eq ""} {
    return {}
  }
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set previous $arrival
      set start_cell [get_cells -quiet -of_objects $point_pin]
      set clock_pin {}
      if {[llength $start_cell]} {
        set clock_pin [get_pins -quiet -of_objects $start_cell -filter "lib_pin_name == CLK"]
      }
      if {[llength $clock_pin] && [get_property $point_pin direction] eq "output"} {
        set clock_arrival [get_property $clock_pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        if {$clock_arrival ne ""} {
          set previous $clock_arrival
        }
      }
    }
    set step [expr {$arrival - $previous}]
    set previous $arrival
    # A cell's stage is the arc into its output; the wire into the next
    # input is not the cell's.
    set cell [get_cells -quiet -of_objects $point_pin]
    if {![llength $cell] || [get_property $point_pin direction] ne "output"} continue
    set inst [db_instance $cell]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      dict set cells $name [expr {[dict get $cells $name] + $step}]
    } else {
      dict set cells $name $step
    }
  }
  if {$delay eq "max" && [get_property $pin direction] eq "input"} {
    set inst [db_instance [get_cells -quiet -of_objects $pin]]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![dict exists $cells [$inst getName]]} {
      dict set cells [$inst getName] [expr {$::capture_gain / $::step_gain}]
    }
  }
  return $cells
}

# ===============================================================
# Hold: changes that break hold go back and stay back
# ===============================================================

set held {}

# Changed cells on the worst hold path of an endpoint, or where none is,
# on the nets of its cells, whose slews reach the path
proc hold_changes {pin} {
  set found {}
  set cells [path_cells $pin min]
  dict for {name step} $cells {
    if {[changed $name]} {
      dict set found $name 1
    }
  }
  if {[dict size $found]} {
    return [dict keys $found]
  }
  dict for {name step} $cells {
    foreach term [[$::block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[changed $other_name]} {
          dict set found $other_name 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc hold_misses {} {
  set back {}
  set missed 0
  set unexplained 0
  foreach pin $::endpoints {
    set name [get_full_name $pin]
    set start [lindex [dict get $::start_slacks $name] 1]
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $start eq "" || $hold >= min($::hold_floor, $start)} continue
    incr missed
    set cells [hold_changes $pin]
    if {![llength $cells]} {
      incr unexplained
      puts [format "grade: hold %s: start %.2f, now %.2f, no changed cell found" $name $start $hold]
    }
    foreach cell $cells {
      dict set back $cell 1
    }
  }
  return [list $missed $unexplained [dict keys $back]]
}

# ===============================================================
# Clock: registers over the insertion cap
# ===============================================================

# The specification caps the clock insertion at the registers at SS, as
# the middle of the early and late arrival at that corner. A register's
# Vt changes the load on its leaf, so changed registers on the clock nets
# of a register over the cap go back.
proc slow_middle {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "grade: no rising arrival at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

set register_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  lappend register_clocks [list [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == CLK"] [$inst getName]]
}

proc insertion_misses {} {
  set over 0
  set worst 0.0
  set found {}
  foreach entry $::register_clocks {
    lassign $entry pin register
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late <= $::insertion_cap} continue
    set middle [slow_middle $pin]
    set worst [expr {max($worst, $middle)}]
    if {$middle <= $::insertion_cap} continue
    incr over
    foreach net_name [trace_clock_nets [$::block findInst $register]] {
      foreach term [[$::block findNet $net_name] getITerms] {
        set name [[$term getInst] getName]
        if {[changed $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return [list $over $worst [dict keys $found]]
}

# Pins over a slew, capacitance or fanout limit, with the case analysis
# of scan lifted as in the flow; changed drivers of their nets go back.
proc limit_changes {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  foreach sdc $::grade_sdc {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set found {}
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} continue
    incr count
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {![llength $pin]} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [db_instance [get_cells -of_objects $driver]]
        if {$inst ne "NULL" && [changed [$inst getName]]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return [list $count [dict keys $found]]
}

# A cell that goes back returns to its start master and is held there.
proc hold_back {names} {
  foreach name $names {
    if {![dict exists $::options $name]} continue
    set_choice $name [expr {[llength [dict get $::options $name]] - 1}]
    dict set ::held $name 1
  }
}

# ===============================================================
# Rounds
# ===============================================================

# Each round takes the endpoints below the target, worst first, and on
# each one's worst path gives the slowest stages of cells not held back
# one Vt step, until the gain they promise covers the endpoint's
# shortfall; cells that an earlier path of the round stepped count first.
# Then changes that break hold, the insertion cap or a pin limit go back.
# The timer drops the parasitics of the nets of a cell that changes its
# master, so each pass of rounds ends by reading the layout's parasitics
# again, which every change keeps, and the passes go on until one changes
# nothing.
set passes 6
set round 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set stalled 0
  set pass_changes 0
  for {set pass_round 1} {$pass_round <= $setup_rounds} {incr pass_round} {
    incr round
    set short {}
    foreach pin $endpoints {
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < $setup_target} {
        lappend short [list $pin $setup]
      }
    }
    set stepped {}
    set no_option 0
    foreach entry [lsort -real -index 1 $short] {
      lassign $entry pin setup
      set need [expr {$setup_target - $setup}]
      set cells [path_cells $pin max]
      set candidates {}
      dict for {name step} $cells {
        if {[dict exists $stepped $name]} {
          set need [expr {$need - $step * $::step_gain}]
          continue
        }
        if {![dict exists $options $name] || [dict exists $held $name] || [dict get $choice $name] == 0} continue
        lappend candidates [list $name $step]
      }
      if {$need <= 0} continue
      if {![llength $candidates]} {
        incr no_option
        if {$no_option <= 2} {
          puts [format "grade: %s at %.2f ps, no faster cell left on its path (%s)" [get_full_name $pin] $setup \
                  [join [lmap {name step} $cells {format "%s %s %.1f" $name [[[$::block findInst $name] getMaster] getName] $step}] ", "]]
        }
        continue
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name step
        dict set stepped $name 1
        set need [expr {$need - $step * $::step_gain}]
        if {$need <= 0} break
      }
    }
    foreach name [dict keys $stepped] {
      set_choice $name [expr {[dict get $choice $name] - 1}]
    }

    lassign [hold_misses] hold_missed hold_unexplained hold_cells
    lassign [insertion_misses] over worst_insertion clock_cells_back
    lassign [limit_changes] limit_count limit_cells
    set back [lsort -unique [concat $hold_cells $clock_cells_back $limit_cells]]
    hold_back $back

    set now [endpoint_slacks]
    puts [format "grade: round %d, %d endpoints below the target (%d with no faster cell left on the path), %d cells one step faster, %d hold checks below their floor, %d registers over the cap (%.1f ps), %d pins over a limit, %d cells back; %s" \
            $round [llength $short] $no_option [dict size $stepped] $hold_missed $over $worst_insertion $limit_count [llength $back] [summary $now]]
    incr pass_changes [expr {[dict size $stepped] + [llength $back]}]
    if {![dict size $stepped] && ![llength $back]} {
      break
    }
    if {![dict size $stepped]} {
      incr stalled
      if {$stalled > 2} break
    } else {
      set stalled 0
    }
  }
  foreach corner {slow typical fast} {
    read_spef -corner $corner $start_spef
  }
  puts "grade: pass $pass, $pass_changes changes, parasitics read again, [summary [endpoint_slacks]]"
  if {!$pass_changes} {
    break
  }
}
if {$pass_changes} {
  error "grade: the last of $passes passes still changed $pass_changes cells"
}

# ===============================================================
# Record
# ===============================================================

proc resized_cells {} {
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_master $name]} {
      error "grade: $name is not a start cell"
    }
    if {[dict get $::start_place $name] ne [$inst getLocation]} {
      error "grade: start cell $name moved"
    }
    set old [dict get $::start_master $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      if {[pin_shapes $old] ne [pin_shapes $new]} {
        error "grade: $name went from $old to $new, whose pins differ"
      }
      lappend resized [list $name $old $new]
    }
  }
  return $resized
}

proc write_record {} {
  set resized [resized_cells]
  set by_class {}
  set record [open $::grade_dir/grade_cells.txt w]
  foreach entry [lsort -index 0 $resized] {
    lassign $entry name old new
    puts $record "resized $name $old $new"
    regexp {_ASAP7_75t_(R|L|SL)$} $old -> from
    regexp {_ASAP7_75t_(R|L|SL)$} $new -> to
    set class [expr {[regexp {^(DFF|SDF)} $old] ? "register" : "logic"}]
    dict incr by_class "$class $from to $to"
  }
  close $record
  dict for {key count} $by_class {
    puts "grade: resized $count $key"
  }
  puts "grade: [llength $resized] cells to a faster twin at their size, [dict size $::held] held back, none added, removed or moved"
}

set final_slacks [endpoint_slacks]
puts "grade: sized, [summary $final_slacks]"
write_record

# ===============================================================
# Extraction
# ===============================================================

# Every change keeps its pins, so no wire moves; the layout is extracted
# as sign-off extracts it.
set moved_wires 0
foreach net [$block getNets] {
  if {[dict get $start_wires [$net getName]] ne [wire_digest $net]} {
    incr moved_wires
  }
}
if {$moved_wires} {
  error "grade: $moved_wires nets have other wires than at the start"
}

set def  $grade_dir/7_grade.extract.def
set spef $grade_dir/7_grade.spef
write_def $def
exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
  openroad -no_splash -threads $thread_count -exit flow/extract.tcl > $grade_dir/7_grade.extract.log 2>@1
file delete $def
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}

set final_slacks [endpoint_slacks]
puts "grade: extracted, [summary $final_slacks]"
lassign [hold_misses] hold_missed hold_unexplained hold_cells
lassign [insertion_misses] over worst_insertion clock_cells_back
puts [format "grade: extracted, %d hold checks below their floor, %d registers over the cap, insertion at SS %.1f ps" \
        $hold_missed $over $worst_insertion]
report_worst_slack -max
report_worst_slack -min
report_tns

# A miss left after extraction stops the stage, so that no layout is
# written that sign-off must reject.
set setup_misses 0
dict for {name pair} $final_slacks {
  set setup [lindex $pair 0]
  if {$setup ne "" && $setup < 0} {
    incr setup_misses
  }
}
if {$setup_misses || $hold_missed || $over} {
  error "grade: after extraction $setup_misses endpoints below 0 in setup, $hold_missed hold checks below their floor, $over registers over the cap"
}

# ===============================================================
# Fill and results
# ===============================================================

write_db  $grade_dir/7_grade.odb
filler_placement $filler_cells
global_connect
check_placement

foreach corner {slow typical fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
report_design_area

write_db      $grade_dir/final.odb
write_def     $grade_dir/final.def
write_verilog $grade_dir/final.v
