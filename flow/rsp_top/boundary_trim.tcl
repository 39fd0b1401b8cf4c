# Boundary trim on the routed top: clock cells above the registers that face the engines take
# another threshold of the same size where that brings those registers deeper into their
# boundary windows (boundary_common.tcl), with every wire left as routed
#
# The tree stage pads the registers against its wire estimate (boundary_pads.tcl), which on
# run rsp_top 18 put the engines' taps 4 ps apart where extraction read 13 ps and the top's
# registers 14 ps later than extracted. An ASAP7 cell of another threshold has the same
# outline, pins and metal (threshold_eco.tcl), and changes a pad's or a leaf buffer's delay
# by 4 to 9 ps at SS. Both corners are loaded, since a swap is judged by the margin at either;
# the one-corner steps of the threshold ECO and sign-off follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_1_fill.spef
}
source /opt/signoff/sdc.tcl
source $flow_dir/boundary_common.tcl
set ::clock_tree_built 1
source $::env(RSP_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

set engines [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rsp_engine" ? $inst : [continue]}}]
set port_clocks [dict create slow [read_port_clocks $::env(RSP_ENGINE_CLOCKS_SLOW)] \
  fast [read_port_clocks $::env(RSP_ENGINE_CLOCKS_FAST)]]
set rooms [dict create slow $::env(RSP_BOUNDARY_ROOM_SLOW) fast $::env(RSP_BOUNDARY_ROOM_FAST)]
set windows [boundary_windows $engines $port_clocks $rooms]
boundary_report "Before boundary trim" $windows

set swaps [boundary_swaps $windows $::env(RSP_BOUNDARY_MARGIN) $::env(RSP_BOUNDARY_INSERTION) \
  $::env(RSP_BOUNDARY_HOLD_FLOOR) $::env(RSP_BOUNDARY_SETUP_FLOOR)]
set stream [open $results/6_1_boundary_trim.txt w]
puts $stream "# cell, master before, master after, least margin before and after (ps)"
foreach swap $swaps {
  puts $stream [format "%s %s %s %.1f %.1f" {*}$swap]
}
close $stream
utl::info FLW 988 "Boundary trim: [llength $swaps] clock cells took another threshold."
boundary_report "After boundary trim" $windows
write_db $results/6_1_fill.odb
