# ---------------------------------------------------------------
# eco2.tcl    ECO 2, power recovery by cell sizing
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set eco_dir    $::env(ECO2_DIR)
set eco_sdc    $::env(ECO2_SDC)
set start_odb  $::env(ECO2_START)
set start_spef $::env(ECO2_START_SPEF)

# ===============================================================
# Floors and clock bounds
# ===============================================================

# A change stands only if every endpoint keeps these slacks, or what it
# had at the start where that was less. The start's worst setup endpoint
# reads 9.1 ps at SS, so an endpoint that a resized cell reaches stays more
# than 10 ps above it. An endpoint below a floor at the start may lose
# nothing, before or after routing: release 1.1's worst setup at SS and
# worst hold at FF bind the block, and 1 ps allowed here came out as
# 0.4 ps of setup and 1.5 ps of hold lost in sign-off.
set setup_floor      20.0
set hold_floor       5.0
set tolerance        0.0

# Clock bounds of the specification, less a margin for the difference
# between this timer and sign-off's
set insertion_cap    348.0
set register_slew_tt 57.0
set clock_path_slew  97.0
set port_offset_cap  27.0
set sram_offset_cap  27.0

# Leaf buffers of the register tree, and what each may become, lowest
# power first: the RVT twin, whose pins are those of the LVT cell
set leaf_master      BUFx8_ASAP7_75t_L
set leaf_options     {BUFx8_ASAP7_75t_R}
set sizing_rounds    50
set selective_rounds 24
set stepwise_rounds  30

read_db $start_odb

# The timer takes the inputs of a gate that share a net one by one, as
# sign-off does, so that a change beside a path does not move it.
source tools/check_timer.tcl

# ===============================================================
# Libraries and constraints
# ===============================================================

# The typical corner joins the flow's two for the clock slew limit at the
# registers, which the specification sets there.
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

set ::clock_tree_built 1
foreach sdc $eco_sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $start_spef
}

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
puts "eco2: [dict size $start_master] cells in the start layout, fill removed"

# Length and shape count of each net's wire at the start, to count the
# nets whose wires the router changed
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
puts "eco2: [llength $endpoints] endpoints"

proc endpoint_slacks {} {
  set slacks {}
  foreach pin $::endpoints {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc count_within {slacks band} {
  set worst 1e9
  dict for {name pair} $slacks {
    set setup [lindex $pair 0]
    if {$setup ne "" && $setup < $worst} { set worst $setup }
  }
  set count 0
  dict for {name pair} $slacks {
    set setup [lindex $pair 0]
    if {$setup ne "" && $setup < $worst + $band} { incr count }
  }
  return [list $worst $count]
}

set start_slacks [endpoint_slacks]
lassign [count_within $start_slacks 10.0] start_worst start_within_10
lassign [count_within $start_slacks 25.0] start_worst start_within_25
puts [format "eco2: start worst setup %.2f ps, %d endpoints within 10 ps of it, %d within 25 ps" \
        $start_worst $start_within_10 $start_within_25]
report_worst_slack -max
report_worst_slack -min

# ===============================================================
# Clock network
# ===============================================================

# Cells that carry a clock: buffers and clock gates from each clock port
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

# Leaves: the tree's buffers that drive register clock pins only
set leaves {}
set register_leaf {}
dict for {name unused} $clock_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $leaf_master} continue
  set sinks {}
  set plain 1
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[[$term getMTerm] getName] ne "CLK" || ![string match SDF* [[$load getMaster] getName]]} {
      set plain 0
      break
    }
    lappend sinks [$load getName]
  }
  if {!$plain} continue
  lappend leaves $name
  foreach sink $sinks {
    dict set register_leaf $sink $name
  }
}
puts "eco2: [dict size $clock_cells] clock cells, [llength $leaves] leaf buffers of registers only"

# Nets of the clock path of each register and clock gate, from its clock
# pin to the port, traced once on the start layout: sizing leaves the
# tree's connections as they are. Traced during the rounds, after a leaf
# had been resized and set back, the walk stopped at the register's own
# net, and misses on paths whose leaves' neighbours had changed went
# unexplained (run record eco2_02).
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

set clock_nets_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  dict set clock_nets_of [$inst getName] [trace_clock_nets $inst]
}

proc clock_ancestry {register} {
  if {[dict exists $::clock_nets_of $register]} {
    return [dict get $::clock_nets_of $register]
  }
  return {}
}
puts "eco2: clock paths of [dict size $clock_nets_of] registers and clock gates traced"

# ===============================================================
# Options of each cell
# ===============================================================

# Masters by family and Vt, from the libraries, with the cell widths
proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

set allowed {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $lib_cell]
  if {[get_property $lib_cell dont_use]} continue
  dict set allowed $name 1
}

# Pin shapes of a master, by pin and layer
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

# A cell may go to its RVT twin at its own size, whose pins and outline
# are its own, so that every wire stays as it is. Smaller buffers,
# inverters, scan flops and clock leaves, whose pins move, were offered in
# the first version of this stage: their 6,255 nets were routed again, the
# router moved neighbouring wires of paths and of the clock tree, and the
# layout broke the insertion cap and release 1.1's worst slacks; three
# ways of routing them were tried without success (run record eco2_02).
# The last option is the start master.
proc cell_options {master} {
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
    return {}
  }
  if {$vt eq "R"} {
    return {}
  }
  set rvt ${family}x${drive}_ASAP7_75t_R
  if {![dict exists $::allowed $rvt] || [pin_shapes $rvt] ne [pin_shapes $master]
      || [master_width $rvt] != [master_width $master]} {
    return {}
  }
  return [list $rvt $master]
}

# Option lists of every cell that may change, and the index it stands at
set options {}
set choice {}
set leaf_set {}
foreach master $leaf_options {
  if {[pin_shapes $master] ne [pin_shapes $leaf_master]} {
    error "eco2: leaf option $master has other pin shapes than $leaf_master"
  }
}
foreach name $leaves {
  dict set leaf_set $name 1
  dict set options $name [list {*}$leaf_options $leaf_master]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} continue
  set list [cell_options [[$inst getMaster] getName]]
  if {[llength $list]} {
    dict set options $name $list
  }
}
puts "eco2: [dict size $options] cells with options"

proc sta_inst {name} {
  return [sta::db_inst_to_sta [$::block findInst $name]]
}

proc worst_pin_slacks {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [sta_inst $name]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} { set hold $value }
  }
  return [list $setup $hold]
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
  return [expr {[dict get $::choice $name] < [llength [dict get $::options $name]] - 1}]
}

proc step_back {name} {
  set index [dict get $::choice $name]
  if {$index < [llength [dict get $::options $name]] - 1} {
    set_choice $name [expr {$index + 1}]
    return 1
  }
  return 0
}

# Latest register clock arrival of each clock at the start; no changed
# leaf may make a register later.
proc latest_arrival {leaf} {
  set latest 0.0
  foreach term [[[[$::block findInst $leaf] findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$term getInst]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# The specification caps the clock insertion at the registers at SS, as
# the middle of the early and late arrival at that corner, read there
# alone.
proc slow_middle {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "eco2: no rising arrival at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of every register, which the cap binds, with the register's
# name in the database
set register_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  lappend register_clocks [list [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == CLK"] [$inst getName]]
}
puts "eco2: [llength $register_clocks] register clock pins under the insertion cap"

# Registers over the cap, and the changed cells that can have moved them:
# every changed cell on a net of the register's clock path, its own leaf,
# the leaves beside it on the net above and the resized registers beside
# it. A changed leaf moves its own registers through its drive, and the
# others on its net through the load and the rerouted wire that it gives
# the driver above. The late arrival
# over all corners bounds the middle at SS from above, so only registers
# whose late arrival passes the cap are read at SS. Every register is read,
# changed leaf or not: on the committed layout of the first version of
# this stage, which read three registers of each changed leaf, a register
# of an unchanged leaf beside resized ones read 354.2 ps.
proc insertion_misses {} {
  set over 0
  set unexplained 0
  set worst 0.0
  set worst_name ""
  set found {}
  foreach entry $::register_clocks {
    lassign $entry pin register
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late <= $::insertion_cap} continue
    set middle [slow_middle $pin]
    if {$middle > $worst} {
      set worst $middle
      set worst_name $register
    }
    if {$middle <= $::insertion_cap} continue
    incr over
    set leaves {}
    foreach net_name [clock_ancestry $register] {
      foreach term [[$::block findNet $net_name] getITerms] {
        set name [[$term getInst] getName]
        if {[dict exists $::choice $name] && [changed $name]} {
          dict set leaves $name 1
        }
      }
    }
    if {![dict size $leaves]} {
      incr unexplained
      puts [format "eco2: register %s reads %.1f ps at SS, over the cap, with no changed cell on its clock nets" $register $middle]
    }
    set found [dict merge $found $leaves]
  }
  return [list $over $unexplained $worst $worst_name [dict keys $found]]
}

# Changed leaves that make a register later than the latest at the start
# or break a clock slew bound, and those that put a register over the
# insertion cap
proc clock_misses {} {
  set back {}
  foreach name $::leaves {
    if {![changed $name]} continue
    if {[latest_arrival $name] > $::start_latest + $::epsilon
        || [sink_slew $name typical] > $::register_slew_tt
        || [sink_slew $name slow] > $::clock_path_slew} {
      dict set back $name 1
    }
  }
  lassign [insertion_misses] over unexplained worst worst_name cells
  foreach name $cells {
    dict set back $name 1
  }
  puts [format "eco2: insertion at SS %.1f ps at %s, %d registers over the cap (%d with no changed cell on the clock nets)" \
          $worst $worst_name $over $unexplained]
  return [list [dict size $back] $unexplained [dict keys $back]]
}

proc sink_slew {leaf corner} {
  set worst 0.0
  foreach term [[[[$::block findInst $leaf] findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -of_objects [sta::db_inst_to_sta [$term getInst]] -filter "lib_pin_name == CLK"]
    with_output_to_variable text { report_slews -corner $corner $pin }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

set start_latest 0.0
foreach name $leaves {
  set start_latest [expr {max($start_latest, [latest_arrival $name])}]
}
puts [format "eco2: latest register clock arrival %.1f ps" $start_latest]

# ===============================================================
# First choice
# ===============================================================

# A cell starts at its lowest-power option only where its pins stand
# well above the floors; the rest keep their masters.
set port_leaves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || ![regexp {^(in_|out_|apb_)} [$bterm getName]]} continue
  foreach term [[$bterm getNet] getITerms] {
    set register [[$term getInst] getName]
    if {[dict exists $register_leaf $register]} {
      dict set port_leaves [dict get $register_leaf $register] 1
    }
  }
}

# A cell whose pins stand between the floor and the guard starts at its
# own size in RVT, where it has that option. Every leaf starts in RVT, and
# those of port registers keep their masters, so that the port budgets
# keep their clock.
set start_guard 15.0
set leaf_first 0
set first 0
set vt_first 0
dict for {name list} $options {
  set last [expr {[llength $list] - 1}]
  dict set choice $name $last
  if {[dict exists $leaf_set $name]} {
    if {[dict exists $port_leaves $name]} continue
    set_choice $name 0
    incr leaf_first
    continue
  }
  lassign [worst_pin_slacks $name] setup hold
  if {$hold < $hold_floor} continue
  if {$setup == 1e9} {
    # No timed pin, such as the scan enable tree in the functional mode:
    # a change of Vt alone, which keeps drive and slew.
    if {$last >= 1 && [string match *_R [lindex $list end-1]]
        && [master_width [lindex $list end-1]] == [master_width [lindex $list end]]} {
      set_choice $name [expr {$last - 1}]
      incr vt_first
    }
  } elseif {$setup >= $setup_floor + $start_guard} {
    set_choice $name 0
    incr first
  } elseif {$setup >= $setup_floor + 4.0 && $last >= 1 && [string match *_R [lindex $list end-1]]
            && [master_width [lindex $list end-1]] == [master_width [lindex $list end]]} {
    set_choice $name [expr {$last - 1}]
    incr vt_first
  }
}
puts "eco2: $leaf_first leaves start at [lindex $leaf_options 0], $vt_first cells in RVT at their own size"
puts "eco2: $first cells start at their lowest-power option"

# A run may take its sizes from the cell record of an earlier run
# (ECO2_SIZES) in place of the rounds, so that it starts again at routing.
# make eco2 never sets it.
if {[info exists ::env(ECO2_SIZES)] && $::env(ECO2_SIZES) ne ""} {
  dict for {name list} $options {
    set_choice $name [expr {[llength $list] - 1}]
  }
  set file [open $::env(ECO2_SIZES)]
  foreach line [split [read $file] \n] {
    if {![regexp {^resized (\S+) (\S+) (\S+)$} $line -> name old new]} continue
    set index [lsearch -exact [dict get $options $name] $new]
    if {$index < 0} {
      error "eco2: $new is not an option of $name"
    }
    set_choice $name $index
  }
  close $file
  set sizing_rounds 0
  set back {}
  set missed 0
  set limit_count 0
  puts "eco2: sizes taken from $::env(ECO2_SIZES)"
}

# ===============================================================
# Rounds back towards the start
# ===============================================================


# Cells on the worst path to an endpoint that stand changed, with the
# leaves of its launching and capturing registers. Where none of these
# changed, the path moved through its neighbours: changed loads and
# drivers of its cells' nets, whose slews reach the path, and changed
# cells on the clock nets of its registers.
proc db_instance {cell} {
  set name [get_full_name $cell]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc path_changes {pin delay} {
  set found {}
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path eq ""} {
    return {}
  }
  set path_nets {}
  set path_leaves {}
  set path_registers {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set previous $arrival
    set cells [get_cells -quiet -of_objects $point_pin]
    if {![llength $cells]} continue
    set inst [db_instance $cells]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set path_nets [[$term getNet] getName] 1
      }
    }
    if {[dict exists $::choice $name] && [changed $name]} {
      set delay [expr {max($delay, [dict exists $found $name] ? [dict get $found $name] : 0.0)}]
      dict set found $name $delay
    }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      dict set path_registers $name 1
    }
    if {[dict exists $::register_leaf $name]} {
      set leaf [dict get $::register_leaf $name]
      dict set path_leaves $leaf 1
      if {[changed $leaf]} {
        dict set found $leaf -1.0
      }
    }
  }
  # Datapath cells by the delay of their stage on the path, slowest
  # first, then the leaves, which save the most power each
  if {[dict size $found]} {
    set order {}
    dict for {name delay} $found {
      lappend order [list $name $delay]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $order] { lindex $entry 0 }]
  }
  foreach net_name [dict keys $path_nets] {
    foreach term [[$::block findNet $net_name] getITerms] {
      set name [[$term getInst] getName]
      if {[dict exists $::choice $name] && [changed $name]} {
        dict set found $name 1
      }
    }
  }
  # Changed cells on the clock nets of its registers: leaves, whose loads
  # move the trunk above them, and resized registers beside them, whose
  # clock pins load the leaf
  foreach register [dict keys $path_registers] {
    foreach net_name [clock_ancestry $register] {
      foreach term [[$::block findNet $net_name] getITerms] {
        set name [[$term getInst] getName]
        if {[dict exists $::choice $name] && [changed $name]} {
          dict set found $name 1
        }
      }
    }
  }
  if {[dict size $found]} {
    return [dict keys $found]
  }
  # Changed cells up to four levels up the fan-in of the path's nets. The
  # timer gives a cell's output the worst slew of all its inputs, so a
  # slower edge some levels up another input of a path cell reaches the
  # path. The walk stops at registers and the clock network.
  set frontier [dict keys $path_nets]
  set seen {}
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach net_name $frontier {
      if {[dict exists $seen $net_name]} continue
      dict set seen $net_name 1
      foreach term [[$::block findNet $net_name] getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set name [$inst getName]
        if {[dict exists $::clock_cells $name]} continue
        if {[dict exists $::choice $name] && [changed $name]} {
          dict set found $name 1
        }
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend next [[$input getNet] getName]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}


# Pins over a slew, capacitance or fanout limit, with the case analysis
# of scan lifted as in the flow; each changed driver of their nets steps
# back.
proc limit_changes {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  foreach sdc $::eco_sdc {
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
        if {$inst ne "NULL" && [dict exists $::choice [$inst getName]] && [changed [$inst getName]]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return [list $count [dict keys $found]]
}

set epsilon 0.05
for {set round 1} {$round <= $sizing_rounds} {incr round} {
  set back {}
  set unexplained 0
  set missed 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    lassign [dict get $start_slacks $name] start_setup start_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set checks {}
    if {$setup ne "" && $start_setup ne "" && $setup < min($setup_floor, $start_setup - $tolerance)} {
      lappend checks max
    }
    if {$hold ne "" && $start_hold ne "" && $hold < min($hold_floor, $start_hold - $tolerance)} {
      lappend checks min
    }
    foreach delay $checks {
      incr missed
      set cells [path_changes $pin $delay]
      if {![llength $cells]} {
        incr unexplained
        if {$unexplained <= 10} {
          puts [format "eco2: %s %s at %s: start %.2f %.2f, now %.2f %.2f, no changed cell found" \
                  $delay $name $round $start_setup $start_hold $setup $hold]
        }
      }
      # In the first rounds only the slowest changed stage of the path
      # steps back, so that the path keeps the rest.
      if {$round <= $selective_rounds} {
        set cells [lrange $cells 0 0]
      }
      foreach cell $cells {
        dict set back $cell 1
      }
    }
  }

  # Leaves over a clock bound
  lassign [clock_misses] clock_back clock_unexplained clock_cells
  foreach name $clock_cells {
    dict set back $name 1
  }

  lassign [limit_changes] limit_count limit_cells
  foreach name $limit_cells {
    dict set back $name 1
  }

  puts "eco2: round $round, $missed endpoint checks below their floor ($unexplained with no changed cell on the path), $clock_back leaves over a clock bound, $limit_count pins over a limit, [dict size $back] cells step back"
  if {![dict size $back]} {
    break
  }
  # Cells step back one option a round at first, then to their start
  foreach name [dict keys $back] {
    if {$round <= $stepwise_rounds} {
      step_back $name
    } else {
      set_choice $name [expr {[llength [dict get $options $name]] - 1}]
    }
  }
}
# Sizing has settled when no cell steps back and no pin breaks a limit.
# Endpoint checks that stay below their floor with no change found on or
# beside their path are reported; no step of this stage can mend them.
set unsettled [expr {[dict size $back] || $limit_count}]
if {$missed} {
  puts "eco2: sized, $missed endpoint checks left below their floor with no changed cell found"
}

set final_slacks [endpoint_slacks]
lassign [count_within $final_slacks 10.0] final_worst final_within_10
lassign [count_within $final_slacks 25.0] final_worst final_within_25
puts [format "eco2: sized worst setup %.2f ps, %d endpoints within 10 ps of it, %d within 25 ps" \
        $final_worst $final_within_10 $final_within_25]
report_worst_slack -max
report_worst_slack -min

# ===============================================================
# Record
# ===============================================================

proc resized_cells {} {
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_master $name]} {
      error "eco2: $name is not a start cell"
    }
    if {[dict get $::start_place $name] ne [$inst getLocation]} {
      error "eco2: start cell $name moved"
    }
    set old [dict get $::start_master $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      lappend resized [list $name $old $new]
    }
  }
  return $resized
}

proc write_record {} {
  set resized [resized_cells]
  set by_class {}
  set record [open $::eco_dir/eco2_cells.txt w]
  foreach entry [lsort -index 0 $resized] {
    lassign $entry name old new
    puts $record "resized $name $old $new"
    set class [expr {[dict exists $::leaf_set $name] ? "clock leaf" : [regexp -inline {^[A-Z]+[0-9]*} $old]}]
    dict incr by_class "$class $old $new"
  }
  close $record
  dict for {key count} $by_class {
    puts "eco2: resized $count $key"
  }
  puts "eco2: [llength $resized] cells resized, none added, removed or moved"
}

write_record
if {$unsettled} {
  error "eco2: sizing did not settle in $sizing_rounds rounds, [dict size $back] cells still stepping back, $limit_count pins over a limit"
}

# ===============================================================
# Routing
# ===============================================================

# A cell that changed only its Vt keeps its pin shapes, so its nets keep
# their wires. Nets of cells whose pins moved lose their wires and are
# routed again.
proc unroute_cells {changes} {
  set nets {}
  foreach entry $changes {
    lassign $entry name old new
    if {[pin_shapes $old] eq [pin_shapes $new]} continue
    foreach term [[$::block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
        dict lappend ::net_changes [$net getName] $name
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Nets without wires are routed, where there are any, and the layout is
# extracted.
proc route_and_extract {} {
  if {[llength $::to_route]} {
    global_route -end_incremental -congestion_report_file $::eco_dir/congestion.rpt
    detailed_route \
      -bottom_routing_layer $::route_bottom \
      -top_routing_layer    $::route_top \
      -output_drc           $::eco_dir/route_drc.rpt \
      -verbose 0
    foreach name $::to_route {
      if {[[$::block findNet $name] getWire] eq "NULL"} {
        error "eco2: net $name has no wire after routing"
      }
    }
  }

  set def  $::eco_dir/7_eco2.extract.def
  set spef $::eco_dir/7_eco2.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -no_splash -threads $::thread_count -exit flow/extract.tcl > $::eco_dir/7_eco2.extract.log 2>@1
  file delete $def
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

# The global router routes again every net of a cell that it sees
# resized, and the detailed router then routes each of them anew. Followed
# through the rounds, it saw every cell that any round resized, also those
# that changed only their Vt or went back to their start: the first
# version of this stage gave it 23,652 nets for 6,255 whose pins moved.
# It follows only the cells whose pin shapes changed: they go back to
# their start masters while it is not following, and take their new ones
# again once it is.
set pin_changes {}
foreach entry [resized_cells] {
  lassign $entry name old new
  if {[pin_shapes $old] ne [pin_shapes $new]} {
    replace_cell [sta_inst $name] $old
    lappend pin_changes $entry
  }
}
if {[llength $pin_changes]} {
  global_route -start_incremental
}
foreach entry $pin_changes {
  lassign $entry name old new
  replace_cell [sta_inst $name] $new
}
puts "eco2: [llength $pin_changes] resized cells with new pin shapes"

set net_changes {}
set rerouted [unroute_cells [resized_cells]]
set to_route $rerouted
puts "eco2: [llength $rerouted] nets to route again"
route_and_extract

# ===============================================================
# Checks on the extracted layout
# ===============================================================

# The routed wires of the resized cells differ a little from the start's.
# A change whose endpoint then ends below its floor, or whose pin breaks a
# limit, goes back to its start master, and its nets are routed again.
# Where no changed cell lies on the path, on its nets or on its clock
# path, the changes whose rerouted nets lie beside the path's nets go
# back: with the other wires held, only their coupling reaches it.
proc net_box {name} {
  if {[dict exists $::net_boxes $name]} {
    return [dict get $::net_boxes $name]
  }
  set box {}
  foreach term [[$::block findNet $name] getITerms] {
    set inst_box [[$term getInst] getBBox]
    set entry [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {![llength $box]} {
      set box $entry
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $entry 0])}] [expr {min([lindex $box 1], [lindex $entry 1])}] \
                    [expr {max([lindex $box 2], [lindex $entry 2])}] [expr {max([lindex $box 3], [lindex $entry 3])}]]
    }
  }
  dict set ::net_boxes $name $box
  return $box
}
set net_boxes {}
set beside_margin [expr {[$block getDbUnitsPerMicron] * 2}]

proc beside_changes {pin delay} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  set boxes {}
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      set box [net_box [get_full_name $net]]
      if {[llength $box]} {
        lappend boxes $box
      }
    }
  }
  set found {}
  set m $::beside_margin
  dict for {net_name cells} $::net_changes {
    set live {}
    foreach cell $cells {
      if {[changed $cell]} {
        lappend live $cell
      }
    }
    if {![llength $live]} continue
    lassign [net_box $net_name] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if {$x0 <= $a1 + $m && $a0 <= $x1 + $m && $y0 <= $b1 + $m && $b0 <= $y1 + $m} {
        foreach cell $live {
          dict set found $cell 1
        }
        break
      }
    }
  }
  return [dict keys $found]
}

proc routed_misses {} {
  set back {}
  set missed 0
  set beside 0
  set unexplained 0
  set listed 0
  foreach pin $::endpoints {
    set name [get_full_name $pin]
    lassign [dict get $::start_slacks $name] start_setup start_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach {delay value start floor} [list max $setup $start_setup $::setup_floor min $hold $start_hold $::hold_floor] {
      if {$value eq "" || $start eq ""} continue
      set bound [expr {min($floor, $start - $::tolerance)}]
      if {$value >= $bound} continue
      incr missed
      if {[incr listed] <= 10} {
        puts [format "eco2: %s %s: start %.2f, routed %.2f, floor %.2f" $delay $name $start $value $bound]
      }
      set cells [path_changes $pin $delay]
      if {![llength $cells]} {
        set cells [beside_changes $pin $delay]
        incr beside
      }
      if {![llength $cells]} {
        incr unexplained
        puts [format "eco2: %s %s: routed %.2f below its floor %.2f, with no change on or beside its path" $delay $name $value $bound]
      }
      foreach cell $cells {
        dict set back $cell 1
      }
    }
  }
  lassign [limit_changes] limit_count limit_cells
  foreach name $limit_cells {
    dict set back $name 1
  }
  lassign [clock_misses] clock_back clock_unexplained clock_cells
  foreach name $clock_cells {
    dict set back $name 1
  }
  set ::routed_unexplained [expr {$unexplained + $clock_unexplained}]
  puts "eco2: routed, $missed endpoint checks below their floor ($beside with no change on the path, $unexplained with none beside it either), $limit_count pins over a limit, $clock_back leaves over a clock bound, [dict size $back] cells go back"
  return [dict keys $back]
}

set routed_rounds 8
for {set round 1} {1} {incr round} {
  report_worst_slack -max
  report_worst_slack -min
  set back [routed_misses]
  if {![llength $back]} {
    break
  }
  if {$round > $routed_rounds} {
    error "eco2: the extracted layout still misses after $routed_rounds rounds"
  }
  # Cells that go back to a master with the same pin shapes do so unseen
  # by the global router, the others once it follows.
  set changes {}
  set shape_changes {}
  foreach name $back {
    set old [[[$block findInst $name] getMaster] getName]
    set new [dict get $start_master $name]
    if {[pin_shapes $old] eq [pin_shapes $new]} {
      set_choice $name [expr {[llength [dict get $options $name]] - 1}]
    } else {
      lappend shape_changes $name
    }
    lappend changes [list $name $old $new]
  }
  if {[llength $shape_changes]} {
    global_route -start_incremental
  }
  foreach name $shape_changes {
    set_choice $name [expr {[llength [dict get $options $name]] - 1}]
  }
  set nets [unroute_cells $changes]
  set to_route $nets
  puts "eco2: routed round $round, [llength $back] cells back to their start masters, [llength $nets] nets to route again"
  lappend rerouted {*}$nets
  route_and_extract
}

set final_slacks [endpoint_slacks]
lassign [count_within $final_slacks 10.0] final_worst final_within_10
lassign [count_within $final_slacks 25.0] final_worst final_within_25
puts [format "eco2: routed worst setup %.2f ps, %d endpoints within 10 ps of it, %d within 25 ps" \
        $final_worst $final_within_10 $final_within_25]
report_tns
write_record
set record [open $eco_dir/eco2_nets.txt w]
puts $record [join [lsort -unique $rerouted] \n]
close $record
puts "eco2: [llength [lsort -unique $rerouted]] nets routed again"
set moved_wires 0
foreach net [$block getNets] {
  if {[dict get $start_wires [$net getName]] ne [wire_digest $net]} {
    incr moved_wires
  }
}
puts "eco2: $moved_wires nets whose wires differ from the start's"

# ===============================================================
# Fill and results
# ===============================================================

write_db  $eco_dir/7_eco2.odb
filler_placement $filler_cells
global_connect
check_placement

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
report_design_area

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
