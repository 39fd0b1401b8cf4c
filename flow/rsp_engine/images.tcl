# Layout pictures of the placed or the routed engine

# Display controls work only with the GUI, so the design is loaded first and the
# pictures are drawn in a headless GUI session.
set picture_stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
set picture_database [dict get {place 3_place final 6_final} $picture_stage]
if {![gui::enabled]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $picture_database.odb $picture_database.sdc
  file mkdir $::env(IMAGE_DIR)
  gui::show "source $::env(ENGINE_FLOW)/images.tcl" false
} else {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.1 $::env(IMAGE_DIR)/rsp_engine_$picture_stage.png

  # Cells by module
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Module view" visible true
  save_image -resolution 0.1 $::env(IMAGE_DIR)/rsp_engine_${picture_stage}_modules.png
}
