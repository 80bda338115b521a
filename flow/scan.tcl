# ---------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by location
# ---------------------------------------------------------------

# ===============================================================
# Netlist procedures
# ===============================================================

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Clock root of a register: its clock net traced back through clock
# gates and buffers to a port.
proc scan_clock_root {net} {
  global scan_root_cache
  set name [$net getName]
  if {[info exists scan_root_cache($name)]} {
    return $scan_root_cache($name)
  }
  set root ""
  if {[llength [$net getBTerms]] > 0} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
      } else {
        set input NULL
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [scan_clock_root [$input getNet]]
      }
    }
  }
  set scan_root_cache($name) $root
  return $root
}

proc scan_flop_root {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [scan_clock_root [$clock getNet]]
}

# A synchronizer's first stage takes its D, possibly through buffers,
# from a register of the other clock or from an asynchronous input.
proc scan_is_first_stage {inst} {
  global async_inputs
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_inputs} {
        return 1
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[scan_is_flop $source]} {
      return [expr {[scan_flop_root $source] ne [scan_flop_root $inst]}]
    }
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ===============================================================
# Flop swap
# ===============================================================

# Every plain rising-edge flop becomes the scan flop of the same
# drive, the flops of the reset synchronizers included, so they join
# the chains like other registers. An asynchronous reset flop has no
# scan twin and would stay out of the chains; synthesis uses none, and
# any other flop without a twin stops the step.
proc scan_replace_flops {} {
  global scan_flop_map
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set enable  [scan_port_net scan_en]
  set swapped 0
  set kept    {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour]} {
      continue
    }
    if {![dict exists $scan_flop_map $cell]} {
      if {[regexp {^(DFF|DHL|DLL)} $cell]} {
        dict incr kept $master
      }
      continue
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $cell]$flavour"]
    if {$scan_master eq "NULL"} {
      error "scan: no scan master for $master"
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  dict for {master count} $kept {
    puts "scan: $count $master left out"
  }
  foreach master [dict keys $kept] {
    if {![string match DFFASRHQN* $master]} {
      error "scan: $master has no scan twin"
    }
  }
}

# ===============================================================
# Chain stitching
# ===============================================================

# Order registers in a serpentine over vertical strips, so that
# neighbors on a chain are neighbors on the die.
proc scan_serpentine {insts strip} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($strip * $dbu))}]
    set rank   [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# The scan_out port keeps the buffer that synthesis gave its tie, now
# driven by the last register of the chain.
proc scan_connect_out {inst port} {
  set block  [ord::get_db_block]
  set output [[$inst findITerm QN] getNet]
  set port_net [scan_port_net $port]
  set driver   [scan_driver $port_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "${port}__buffer"]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $output
}

proc scan_stitch {chain first_port last_port} {
  set previous [scan_port_net $first_port]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  scan_connect_out [lindex $chain end] $last_port
}

# The last register of a chain drives scan_out, so it must never be a
# synchronizer's first stage.
proc scan_safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_is_first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

proc scan_stitch_chains {} {
  global scan_chains_clk scan_chains_pclk scan_strip_width
  set block [ord::get_db_block]
  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_flop_root $inst]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] is clocked from '$root', not clk or pclk"
    }
    dict lappend domains $root $inst
  }

  set chain_index 0
  foreach {clock count} [list clk $scan_chains_clk pclk $scan_chains_pclk] {
    set ordered [scan_serpentine [dict get $domains $clock] $scan_strip_width]
    set total   [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set begin [expr {$part * $total / $count}]
      set end   [expr {($part + 1) * $total / $count - 1}]
      set chain [scan_safe_end [lrange $ordered $begin $end]]
      scan_stitch $chain "scan_in\[$chain_index\]" "scan_out\[$chain_index\]"
      puts "scan: chain $chain_index on $clock, [llength $chain] flops"
      incr chain_index
    }
  }
}
