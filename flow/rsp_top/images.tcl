# Layout picture of the top after its clock tree, with the engines' M5 blockages

# Display controls work only with the GUI, so the design is loaded first and the picture
# is drawn in a headless GUI session.
if {![gui::enabled]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 4_cts.odb 4_cts.sdc
  file mkdir $::env(IMAGE_DIR)
  gui::show "source [file normalize [info script]]" false
} else {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution 0.25 $::env(IMAGE_DIR)/rsp_top_cts.png
}
