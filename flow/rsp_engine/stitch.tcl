# Scan chains from a first placement

# Pins are placed with the floorplan, so the flow skips its placement without
# them. A quick placement here gives the chains their order.
global_placement -density [place_density_with_lb_addon]
source $::env(ENGINE_SCRIPTS)/scan_stitch.tcl
