# ---------------------------------------------------------------
# extract.tcl    Parasitics of a routed DEF, as sign-off extracts
# ---------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
