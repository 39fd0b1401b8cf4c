# Layout pictures of the top after its clock tree (cts) or routed (final), with the
# engines' M5 blockages, and of its power grid across the middle of engine 0 (grid)

# Display controls work only with the GUI, so the design is loaded first and the picture
# is drawn in a headless GUI session.
set picture_stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "cts"}]
set picture_database [dict get {cts 4_cts final 6_final grid 2_floorplan} $picture_stage]
if {![gui::enabled]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $picture_database.odb $picture_database.sdc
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
  if {$picture_stage eq "grid"} {
    # Supplies only, on M5 to M9, over a window of 40 x 16 um centred on engine 0's middle
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    set engine [[ord::get_db_block] findInst u_engine_0]
    set box [$engine getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    save_image -area [list [expr {$x - 20}] [expr {$y - 8}] [expr {$x + 20}] [expr {$y + 8}]] \
      -resolution 0.02 $::env(IMAGE_DIR)/rsp_top_grid.png
    return
  }
  if {$picture_stage eq "cts"} {
    foreach layer {M6 M7 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  } else {
    # The routed top: signal and clock wires up to M7, supplies hidden
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }
  save_image -resolution 0.25 $::env(IMAGE_DIR)/rsp_top_$picture_stage.png
}
