# ---------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a layout for simulation
# ---------------------------------------------------------------

foreach variable {CHECK_DB NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL netlist: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL netlist: $::env(CHECK_DB) is missing"
  exit 1
}

read_db $::env(CHECK_DB)
write_verilog $::env(NETLIST)
