# Hold repair at global route, one corner to a session, as sign-off times the top
#
# The global-route stage repairs with both corners loaded, and there the divided clock
# (axi_clk) takes the slow corner's latency up to its divider at the fast corner too, so the
# flow's constraints leave hold into and out of axi_clk untimed (post_cts.tcl). This step
# runs on the stage's result once per corner and mode (RSP_TOP_HOLD_CORNER, RSP_TOP_HOLD_MODE).
# Each session reads its mode's constraints again, without those two exceptions, repairs hold
# on the global route's parasitics, places the new cells, routes their nets globally and
# writes 5_1_grt.odb again.
# On run rsp_top 10, which had no such step, sign-off read hold of -30.6 ps at SS and
# -29.0 ps at FF on the register block's paths into the configuration bridge.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl
set corner $::env(RSP_TOP_HOLD_CORNER)
if {$::env(CORNERS) ne $corner || $corner ni {slow fast}} {
  utl::error FLW 963 "The hold step for '$corner' needs CORNERS=$corner, not '$::env(CORNERS)'."
}
set mode $::env(RSP_TOP_HOLD_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 996 "The hold step's mode must be func or shift, not '$mode'."
}
set results $::env(RESULTS_DIR)
read_db $results/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 964 "5_1_grt.odb holds no global routes."
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $flow_dir/fastroute.tcl
estimate_parasitics -global_routing

# The functional constraints are read again here, on this corner's clock arrivals, so that the
# port budgets refer to the register nearest this corner's mean, as sign-off's one-corner
# sessions choose it. The stage's constraints (5_1_grt.sdc) keep the register chosen for both
# corners at once by the tree stage. On run rsp_top 11 that register sat about 20 ps from
# the mean at FF, and sign-off read hold of -20.3 ps (FF) and -23.5 ps (SS) on input ports
# that this step had repaired against it. scan_en is left free for shift paths' hold repair,
# as in post_cts.tcl.
#
# The shift session reads the shift-mode constraints instead, with scan_en left free. With
# scan_en held at 1 this timer drops the hold checks at the scan flops' D pins, which
# sign-off's timer keeps: on run rsp_top 13 it found no path to the register block's
# cmd_window[11], which sign-off read at -1.1 ps at FF from s_axi_wdata[11], and with
# scan_en free this session's estimate reads it at +3.7 ps. The AXI inputs' budgets refer to
# axi_clk's mean in functional mode and to shift_clk's in shift mode, so their hold differs
# between the modes, and they arrive earlier here by a margin for the estimate's gap to
# sign-off (4.8 ps on that path). The other inputs refer to nearly the same registers' mean
# in both modes, and the ready inputs among them are tight on setup in functional mode,
# which this session cannot see (run rsp_top 14 lost 25 ps of setup on dlv_out_ready when
# every input had the margin).
#
# At FF, in both modes, the segment, scan and axi_phase inputs arrive earlier by a margin of
# their own too. Their budgets refer to the register nearest the mean arrival of core_clk
# (shift_clk in shift mode). Here that mean is the top's registers' alone, since the engines
# are abstracts; flat timing, over both levels, takes an engine register as the reference.
# On run rsp_top 16 flat hold read -8.2 ps (func) and -9.8 ps (shift) from axi_phase, which
# sign-off of the top alone read at +2.5 ps, and -5.0 to -0.2 ps on five of the top's own
# scan inputs. These inputs have over 200 ps of setup slack at SS, so the margin costs no
# setup; the ready inputs, which are tight on setup, keep their budgets.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source $::env(RSP_TOP_SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  set early [expr {-$::env(RSP_TOP_SHIFT_PORT_HOLD_MARGIN)}]
  set_input_delay {*}$outside -min $early [get_ports s_axi_* -filter "direction == input"]
} else {
  source $::env(RSP_TOP_FLOW_SDC)
  set_false_path -setup -from [get_ports scan_en]
}
if {$corner eq "fast"} {
  set early [expr {-$::env(RSP_TOP_CORE_PORT_HOLD_MARGIN)}]
  set_input_delay {*}$outside -min $early [get_ports {seg_in_valid seg_in_data[*] axi_phase scan_in[*]}]
}
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
  utl::info FLW 968 "Hold step at $corner ($mode): port budgets of [lindex [split $key ,] 0] refer to [get_full_name $pin]."
}
report_eco "hold step at $corner ($mode), before repair"

set masters [eco_masters]
global_route -start_incremental

# The stage's slew repair meets the limit on its own estimate, and the incremental route
# and legal placement after it can still lengthen a net: on run rsp_top 14 a buffer 120 um
# from the beat gate of engine 1 then read 399 ps at SS. The slow session repairs slew once
# more, with the stage's margin, after the long wires have their buffers (long_wires.tcl).
if {$corner eq "slow" && $mode eq "func"} {
  source $flow_dir/long_wires.tcl
  set buffered [rsp_buffer_long_wires $::env(RSP_TOP_LONG_WIRE) $::env(RSP_TOP_LONG_WIRE_SLEW) \
    $::env(RSP_TOP_LONG_WIRE_BUFFER)]
  # The buffers and their nets are made in the database, which the global route's parasitics
  # do not follow: on the first top built with this step (run rsp_top 23) the repair stopped
  # with EST-0104 (inconsistent parasitics state) after 924 buffers, and routing the new nets
  # first (global_route -end_incremental) stopped the same way. So the slew repair reads
  # placement parasitics, and the global route's are made again for the hold repair.
  if {$buffered > 0} {
    estimate_parasitics -placement
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  if {$buffered > 0} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
}
# The same margins as the stage's own repair (flow.mk, rsp_top-grt). Setup is only
# protected in the slow session, the one that reads setup as sign-off does.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -verbose
set changed [eco_changed $masters]
utl::info FLW 965 "Hold step at $corner ($mode) changed [llength $changed] cells."
eco_place $changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_${mode}_$corner.rpt
estimate_parasitics -global_routing
report_eco "hold step at $corner ($mode), after repair"

# The stage's constraints stay as they were, with both exceptions, for the two-corner
# stages that follow.
write_guides $results/route.guide
write_db $results/5_1_grt.odb
