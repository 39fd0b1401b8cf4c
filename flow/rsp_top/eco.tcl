# Closing ECO on the routed top: slew, setup and hold repair on extracted parasitics, then
# routing. RSP_TOP_ECO_ROUTE chooses how:
#   full         every wire is taken up, the power grid is made again from pdn.tcl, and the
#                top is routed again, global and detailed, as in the flow's own stages;
#   incremental  only the nets that the repair changed and the nets around them are routed
#                again, for a touch-up of a few hundred cells.
# The closing ECO of run rsp_top 07 changed 6,762 cells and routed 48,841 nets again in
# incremental mode; that global route had not ended after two hours, where the flow's whole
# global route of the top takes about half an hour.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl
set base $::env(RSP_TOP_BASE_RESULTS)
set route_mode $::env(RSP_TOP_ECO_ROUTE)
if {$route_mode ni {full incremental}} {
  utl::error FLW 961 "RSP_TOP_ECO_ROUTE is '$route_mode'; it must be full or incremental."
}
read_db $base/6_final.odb
remove_fillers
# The routed base's constraints keep the flow-only exceptions of the tree stage
# (post_cts.tcl), hold from and into axi_clk among them. In this two-corner session the
# divided clock takes the other corner's latency up to its divider: on the routed base of run
# rsp_top 08 a scan path from the register block (axi_clk) into the configuration bridge
# read -307.7 ps of hold at SS, where sign-off of the trial route, one corner at a time, had
# read -62 ps on the same kind of path. With that exception left out, hold repair stalled on
# such paths (RSZ-0064) and left -73.8 ps at FF. Hold from axi_clk is therefore left to
# sign-off.
read_sdc $base/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]



# Cells as routed, fill aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [eco_masters]

source $flow_dir/fastroute.tcl
if {$route_mode eq "incremental"} {
  global_route -start_incremental
}

# Clock leaf split. The tree builder's leaf clusters of 30 registers reach up to 90 um along
# the east strip, and routed on M4 and M5 their far registers saw clock edges of 102 ps at TT
# on the trial route, against sign-off's 60. Each leaf net whose registers span more than
# RSP_TOP_ECO_LEAF_SPAN um (half perimeter) gets a second buffer of the leaf's own kind on
# the same parent net, at the centre of the far half of its registers, which it then drives.
# Both halves keep one buffer level, so the registers' depth in the tree is unchanged.
set split_nets {}
set split [eco_split_wide_leaves $::env(RSP_TOP_ECO_LEAF_SPAN) 4 clk_leaf_split 0]
foreach pair $split {
  lassign $pair net buffer
  lappend split_nets $net [[$buffer findITerm Y] getNet] [[$buffer findITerm A] getNet]
}
set split_count [llength $split]
utl::info FLW 957 "$split_count clock leaf nets split."

# Extracted parasitics. The resizer estimates every net that it changes from placement,
# so the estimate comes first and extraction then replaces it on every net that stays
# as routed. A changed clock net is a leaf net, so it is estimated at the tree builder's rate.
# A split leaf net keeps its extracted wire to the registers that it no longer drives, so
# its own buffer's delay is read a little slow until the routed timing at the end.
set_wire_rc -clock -resistance $::env(RSP_CLOCK_WIRE_RES) -capacitance $::env(RSP_CLOCK_WIRE_CAP)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
report_eco "before repair"

# Slew repair, with 10% of margin for the far pins of long nets
repair_design -slew_margin 10

# Setup and hold repair. The constraints carry the specification's 10 ps hold
# uncertainty; rerouting moves the repaired paths by a few ps, so hold is repaired to
# 4 ps and setup to 10 ps above them.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -setup_margin 10 -verbose
report_eco "after repair"

# Legal placement of new and resized cells only
set changed [eco_changed $masters]
set removed [expr {[dict size $masters] + [llength $changed] - [llength [$block getInsts]]}]
utl::info FLW 951 "ECO changed [llength $changed] cells and removed $removed."
eco_place $changed

if {$route_mode eq "full"} {
  # Every signal and clock wire is taken up.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 962 "ECO takes up the wires of $destroyed nets and routes the top again."
  # The power grid is made again from the flow's own script, with no signal wire in its
  # way, so that a change of the grid reaches a routed base without a new route from the
  # floorplan.
  source $flow_dir/pdn.tcl
  pdngen -ripup
  pdngen
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  # The router computes pin access again for every cell beside a changed one, and an old
  # wire that no longer meets an access point stops it with DRT-1231. So the wires of all
  # signal nets on a changed cell or on a cell within RSP_TOP_ECO_REACH um of one are taken
  # up and routed again along new guides. Cells are binned by location to find neighbours.
  set reach [expr {round($::env(RSP_TOP_ECO_REACH) * $dbu)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $reach}],[expr {[$box yMin] / $reach}]"
    dict lappend bins $key $inst
  }
  set near [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set bin_x [expr {[$box xMin] / $reach}]
    set bin_y [expr {[$box yMin] / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {[dict exists $bins $key]} {
          foreach neighbour [dict get $bins $key] {
            dict set near [$neighbour getName] $neighbour
          }
        }
      }
    }
  }
  set rerouted [dict create]
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] 1
    }
  }
  # The split clock nets and their parents are routed again too.
  foreach net [lsort -unique $split_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 952 "ECO reroutes [dict size $rerouted] signal nets on [dict size $near] cells near the changes."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

eco_detailed_route
eco_fill

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing once extracted
eco_extract 6_1_fill
report_eco "after routing"
