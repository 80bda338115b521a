# ---------------------------------------------------------------
# write_netlist.tcl    Netlist with stitched chains from a layout DEF
# ---------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

read_def $::env(SCAN_SIM_DEF)
write_verilog $::env(SCAN_SIM_NETLIST)
