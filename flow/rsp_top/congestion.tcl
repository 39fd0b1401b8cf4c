# Placed top: layout picture and the congestion maps

# Display controls work only with the GUI, so the design is loaded and routed globally
# first, and the pictures are drawn in a headless GUI session.
if {![gui::enabled]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  file mkdir $::env(IMAGE_DIR)

  # A global route of the placed design, kept in this session only
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $::env(IMAGE_DIR)/congestion.rpt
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
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/M6" visible false
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  save_image -resolution 0.25 $::env(IMAGE_DIR)/rsp_top_place.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.25 $::env(IMAGE_DIR)/rsp_top_place_rudy.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  # Over the engines M2 to M5 are blocked, so the map is read for M6 and M7, the only
  # layers there.
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  foreach layer {M6 M7} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.25 $::env(IMAGE_DIR)/rsp_top_place_congestion_$layer.png
    gui::dump_heatmap Routing $::env(IMAGE_DIR)/routing_congestion_$layer.csv
  }
  exit
}
