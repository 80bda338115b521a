# ---------------------------------------------------------------
# synth.tcl    Synthesis of hru at the SS corner
# ---------------------------------------------------------------

lassign $argv out_dir file_list sdc_file

# ===============================================================
# Libraries
# ===============================================================

if {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform/lib/NLDM

# LVT comes first, since the first library sets the units. The SRAM comes
# last for the same reason.
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend libraries $lib_dir/fakeram7_256x256.lib

foreach library $libraries {
    read_liberty $library
}

set library_list [open $out_dir/synth_libs.txt w]
puts $library_list [join $libraries "\n"]
close $library_list

# Cells with poor pin access, as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have a scan twin (SDFH or SDFL), and scan and clock-gate
# cells come only from the RTL wrappers or the scan step.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

set_thread_count 4

# ===============================================================
# Design
# ===============================================================

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_channel

read_rtl -top hru {*}$sources

# Registers pair by name with the RTL for the sign-off proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay visible in the reports and in the instance names.
set_keep_hierarchy -all -across

link_design hru

# Clock gates that are always enabled balance the tree, so they stay.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# tree must not shift them. A zero network latency makes every clock ideal.
set_clock_latency 0 [all_clocks]

# ===============================================================
# Synthesis
# ===============================================================

synthesize -stages $out_dir/synth_stages

write_netlist -flat -paths $out_dir/synth.v

# ===============================================================
# Reports
# ===============================================================

report_results                         > $out_dir/synth_results.txt
report_cell_usage                      > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat                > $out_dir/synth_cells.txt
report_design_area                     > $out_dir/synth_area.txt
report_estimate -path_count 4          > $out_dir/synth_estimate.txt
report_checks -path_count 20           > $out_dir/synth_paths.txt
report_checks -group_path_count 100000 -format end > $out_dir/synth_endpoints.txt

# Counts by kind and threshold voltage
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match fakeram* $master]} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        dict incr counts flops
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set report [open $out_dir/synth_counts.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
close $report
