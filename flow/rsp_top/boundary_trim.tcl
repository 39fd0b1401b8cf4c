# Boundary trim: clock cells above the registers that face the engines take another threshold
# of the same size where that brings those registers deeper into their boundary windows
# (boundary_common.tcl), with every wire left as it is
#
# The tree stage pads the registers against its wire estimate (boundary_pads.tcl), and the
# routed tree differs from it: on run rsp_top 18 the engines' taps stood 4 ps apart in the
# estimate and 13 ps apart extracted, and on the first build of run rsp_top 21 the top's
# registers came 28 ps earlier than estimated. So the swaps are made again once the clock nets
# have routes (RSP_BOUNDARY_TRIM_STAGE):
#   grt    on the global route's parasitics, before the stage's hold sessions, which repair
#          what the swaps cost in hold;
#   route  on the routed top's extracted parasitics in the closing ECO, where a swap must
#          also keep the registers' hold and setup.
# An ASAP7 cell of another threshold has the same outline, pins and metal (threshold_eco.tcl).
# Both corners are loaded, since a swap is judged by the margin at either; the one-corner
# steps and sign-off follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set stage $::env(RSP_BOUNDARY_TRIM_STAGE)
if {$stage eq "grt"} {
  set database $results/5_1_grt.odb
  read_db $database
  if {![grt::have_routes]} {
    utl::error FLW 983 "5_1_grt.odb holds no global routes."
  }
  source $::env(LAYER_PARASITICS_FILE)
  # A swap leaves a net's estimate invalid, and estimated again one net at a time it would take
  # the placement's wire rate instead of its routes. On run rsp_top 21 that put the bridge's
  # registers 38 ps later in the trim than in the global route's own estimate afterwards. So
  # the estimate is written out once and read back as parasitics, which a swap leaves alone.
  # With both corners loaded the estimate writes a file for each (5_1_boundary_trim_slow.spef).
  estimate_parasitics -global_routing -spef_file $results/5_1_boundary_trim.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_1_boundary_trim_$corner.spef
  }
  set floors {}
} elseif {$stage eq "route"} {
  set database $results/6_1_fill.odb
  read_db $database
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_1_fill.spef
  }
  set floors [list $::env(RSP_BOUNDARY_HOLD_FLOOR) $::env(RSP_BOUNDARY_SETUP_FLOOR)]
} else {
  utl::error FLW 982 "RSP_BOUNDARY_TRIM_STAGE is '$stage'; it must be grt or route."
}
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
source $flow_dir/boundary_common.tcl
set ::clock_tree_built 1
source $::env(RSP_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
# The tree stage's exceptions for a two-corner session (post_cts.tcl): the divided clock takes
# the slow corner's latency up to its divider at the fast corner too, which reads hold into and
# out of axi_clk some 300 ps short. Left in, those figures barred every swap above the bridge's
# registers in the first routed trim of run rsp_top 21. The one-corner sign-off times them.
set_false_path -hold -from [get_clocks axi_clk]
set_false_path -hold -to [get_clocks axi_clk]

set engines [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rsp_engine" ? $inst : [continue]}}]
set port_clocks [dict create slow [read_port_clocks $::env(RSP_ENGINE_CLOCKS_SLOW)] \
  fast [read_port_clocks $::env(RSP_ENGINE_CLOCKS_FAST)]]
set rooms [dict create slow $::env(RSP_BOUNDARY_ROOM_SLOW) fast $::env(RSP_BOUNDARY_ROOM_FAST)]
set windows [boundary_windows $engines $port_clocks $rooms]
boundary_report "Before boundary trim at $stage" $windows

set swaps [boundary_swaps $windows $::env(RSP_BOUNDARY_MARGIN) $::env(RSP_BOUNDARY_INSERTION) {*}$floors]
# Slew touch-up on the routed top: a cell that drives a pin over its slew limit at SS takes its
# faster threshold twin where that clears the pin, since the threshold step that follows
# refuses any slew miss and nothing after detailed routing may add a buffer. The first routed
# build of run rsp_top 21 left one such data net (place18632/A, 365 ps against 320) out of
# its route.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {"\\" ""} $name]]
      }
      if {$pin eq "NULL"} {
        utl::error FLW 980 "The slew report names $name, which is no pin."
      }
      lappend pins $pin
    }
  }
  return $pins
}
if {$stage eq "route"} {
  foreach pin [slew_violators] {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set own [$inst getMaster]
      set before [sta::max_slew_violation_count]
      foreach twin [threshold_twins $own] {
        boundary_swap $inst $twin
        sta::worst_slack_cmd max
        if {[sta::max_slew_violation_count] < $before} {
          lappend swaps [list [$inst getName] [$own getName] [$twin getName] 0 0]
          utl::info FLW 981 "Slew touch-up: [$inst getName] from [$own getName] to [$twin getName] for [get_full_name $pin]."
          break
        }
        boundary_swap $inst $own
      }
    }
  }
}

set stream [open $results/boundary_trim_$stage.txt w]
puts $stream "# cell, master before, master after, least margin before and after (ps)"
foreach swap $swaps {
  puts $stream [format "%s %s %s %.1f %.1f" {*}$swap]
}
close $stream
utl::info FLW 988 "Boundary trim at $stage: [llength $swaps] clock cells took another threshold."
boundary_report "After boundary trim at $stage" $windows
write_db $database
