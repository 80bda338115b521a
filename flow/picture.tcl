# ---------------------------------------------------------------
# picture.tcl    Layout picture from a DEF
# ---------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The image needs a drawn view, which only the GUI's own loop gives.
proc save_picture {} {
  if {![info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Nets/*" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
gui::show save_picture false
