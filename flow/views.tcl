# ---------------------------------------------------------------
# views.tcl    Abstract, parasitics, timing models and constraints
# ---------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)

read_db $build_dir/final.odb

# ===============================================================
# Abstract and parasitics
# ===============================================================

# Every layer that the block uses is blocked over the whole die, so the
# top can route nothing across it. The obstructions on M9 and on the
# implant layers are taken out again, because the one on M9 covers the
# supply pins and the implants are no concern of the top's router. M8
# keeps its obstruction, since its straps are no pins.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}

if {$step eq "abstract"} {
  set full_lef $build_dir/views_abstract.lef
  write_abstract_lef -bloat_occupied_layers $full_lef

  set file [open $full_lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set blocked {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "obstruction" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer ni $obstruction_layers} {
        continue
      }
      lappend blocked $layer
    } elseif {$section eq "obstruction" && $layer ni $obstruction_layers} {
      continue
    }
    lappend kept $line
  }
  if {[lsort $blocked] ne [lsort $obstruction_layers]} {
    error "views: the abstract blocks [lsort $blocked], not $obstruction_layers"
  }
  set file [open $views_dir/hru.lef w]
  puts $file [join $kept \n]
  close $file

  # The kit has one set of extraction rules, so one SPEF serves SS and FF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/hru_ss.spef
  exit
}

# ===============================================================
# Timing models
# ===============================================================

# A session loads one corner only. With both loaded, the fast model takes
# the slow clock-to-output, which hides hold misses at the top.
proc read_corner {corner} {
  foreach lib [set ::${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  source $::platform_dir/setRC.tcl
  read_spef -corner $corner $::views_dir/hru_ss.spef
}

set ::clock_tree_built 1

if {$step in {slow fast}} {
  define_corners $step
  read_corner $step
  read_sdc $::env(VIEWS_MODEL_SDC)
  set_propagated_clock [all_clocks]

  set tag [dict get {slow ss fast ff} $step]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $step -library_name hru_$tag -cell_name hru $views_dir/hru_$tag.lib
  exit
}

# ===============================================================
# Constraints for hand-off
# ===============================================================

# The mode's constraints are read at both corners, as sign-off reads
# them. Their port delays count from the clock arrival at the register
# nearest the mean, which the sign-off procedure picks as reference pin. The copy
# counts them from the clock port instead, with that register's arrival
# added: late for -max and early for -min, as the timer takes a
# reference pin, so that the copy times like its source.
define_corners slow fast
read_corner slow
read_corner fast
set source_sdc constraints/hru_$step.sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set arrivals {}
foreach clock {clk pclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "views: no rising arrival of $clock at [get_full_name $pin], $corner corner"
    }
    dict set arrivals $corner $clock [list early $early late $late]
  }
}
puts "views: clock arrival in ps, $arrivals"

set file [open $source_sdc]
set lines [split [read -nonewline $file] \n]
close $file

set clock_of {}
set resolved {}
set delays 0
foreach line $lines {
  if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} {
    lappend resolved "set arrival_corner \[expr {\[info exists ::corner\] ? \$::corner : \"slow\"}\]"
    lappend resolved "set clock_arrival \[dict get {$arrivals} \$arrival_corner\]"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set clock_of $name $clock
    lappend resolved "set $name {-clock $clock}"
    continue
  }
  if {[regexp {^set_(input|output)_delay(\s+)\{\*\}\$(\w+) -(max|min) (\S+)(\s+)(.*)$} $line \
         -> direction space name side value gap ports]} {
    set clock [dict get $clock_of $name]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set edge [expr {$side eq "max" ? "late" : "early"}]
    lappend resolved "set_${direction}_delay$space{*}\$$name -$side \[expr {$value $sign \[dict get \$clock_arrival $clock $edge\]}\]$gap$ports"
    incr delays
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|_delay.*-reference_pin} $line]} {
    error "views: $source_sdc has a line that the copy cannot resolve: $line"
  }
  lappend resolved $line
}
if {$delays == 0} {
  error "views: $source_sdc has no port delay on the mean clock arrival"
}

set banner [lrange $resolved 0 2]
set header [list \
  "" \
  "# Generated by flow/views.tcl from $source_sdc, which stays the source." \
  "# There, port delays count from the clock at a reference pin, the register" \
  "# nearest the mean clock arrival, which the sign-off procedure picks. Here" \
  "# they count from the clock port, with that register's arrival on the" \
  "# routed layout added (subtracted for outputs), late for -max and early" \
  "# for -min. Arrivals in ps:" \
  {*}[lmap {corner clocks} $arrivals {format "#   %s %s" $corner $clocks}] \
  "# Set ::corner to fast before reading the file for FF. It reads as SS" \
  "# otherwise."]
set file [open $views_dir/hru_$step.sdc w]
puts $file [join [concat $banner $header [lrange $resolved 3 end]] \n]
close $file
puts "views: $delays port delays resolved in hru_$step.sdc"
