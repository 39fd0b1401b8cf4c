# Touch-up of the closing ECO on the routed top, one corner to a session, as sign-off reads
# the top. The closing ECO (eco.tcl) repairs on the base's parasitics and then routes the
# whole top again, which moves many wires: on run rsp_top 08 its repair left +5.1 ps of setup
# and 5 slew misses, and the new route -282.9 ps and 1,100. The touch-up repairs on the
# parasitics of that new route and routes again only the nets that it changes.
#
# In a session with both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner as well, so the flow's constraints leave hold into and
# out of axi_clk untimed (post_cts.tcl). One corner to a session times those paths as
# sign-off does, so the touch-up reads the flow's constraints without those two exceptions.
#
# RSP_TOP_TOUCHUP_STEP:
#   slow  (CORNERS=slow) slew, setup and hold repair at SS on 6_1_round1, the closing ECO's
#         result; changed cells are placed and their nets' wires taken up; 6_1_touchup.odb
#   fast  (CORNERS=fast) hold repair at FF on 6_1_touchup, then global and detailed routing
#         of every net without a wire, fill, 6_1_fill.odb and its extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl
set step $::env(RSP_TOP_TOUCHUP_STEP)
set corners $::env(CORNERS)
if {!(($step eq "slow" && $corners eq "slow") || ($step eq "fast" && $corners eq "fast"))} {
  utl::error FLW 970 "Touch-up step '$step' needs CORNERS=$step, not '$corners'."
}
set results $::env(RESULTS_DIR)
read_db $results/[expr {$step eq "slow" ? "6_1_round1" : "6_1_touchup"}].odb
set block [ord::get_db_block]

# The flow's constraints without the two-corner exceptions on axi_clk
eco_read_sdc_one_corner $results/6_1_round1.sdc $results/6_1_touchup_timing.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
remove_fillers

# Nets whose wires the touch-up takes up: every net on a changed cell, and every net whose
# number of pins changed (a buffer that the repair removed)
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
    }
  }
  return $pins
}
proc take_up_changed {changed pins} {
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] != [$net getITermCount] + [$net getBTermCount]} {
      dict set nets $name $net
    }
  }
  set ::touchup_taken_names [dict keys $nets]
  set taken 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  return $taken
}


# Parasitics: extracted for the nets as routed, estimated for the rest
set_wire_rc -clock -resistance $::env(RSP_CLOCK_WIRE_RES) -capacitance $::env(RSP_CLOCK_WIRE_CAP)
estimate_parasitics -placement
read_spef -corner $corners $results/6_1_round1.spef
# On the routed base of run rsp_top 08, 204 drivers had no parasitics in its SPEF; the slow
# step's changes are not routed when the fast step reads these parasitics.
eco_check_annotation [expr {$step eq "slow" ? 500 : 5000}]
report_eco "touch-up $step, before repair"

set masters [eco_masters]
set pins [net_pins]
if {$step eq "slow"} {
  # Clock leaf nets whose registers see a clock edge slower than RSP_TOP_TOUCHUP_LEAF_SLEW
  # ps at SS on the new route are split as in the ECO (eco_split_leaf). Sign-off's limit is
  # 60 ps at TT, which run rsp_top 08 missed at 9 register clock pins after its ECO.
  set limit $::env(RSP_TOP_TOUCHUP_LEAF_SLEW)
  set slow_leaves {}
  foreach net [$block getNets] {
    set sinks [eco_leaf_sinks $net]
    if {[llength $sinks] < 4} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend slow_leaves [list $net $sinks $worst]
    }
  }
  set split_count 0
  foreach leaf $slow_leaves {
    lassign $leaf net sinks worst
    set buffer [eco_split_leaf $net $sinks clk_touchup_split_$split_count]
    utl::info FLW 975 [format "Split clock leaf %s (%d registers, clock edge %.1f ps at SS) with %s." \
      [$net getName] [llength $sinks] $worst [$buffer getName]]
    incr split_count
  }
  utl::info FLW 976 "Touch-up split $split_count clock leaf nets."
  if {$split_count > 0} {
    # The new leaf nets get estimates, the others their extracted parasitics again.
    estimate_parasitics -placement
    read_spef -corner $corners $results/6_1_round1.spef
    report_eco "touch-up slow, after the leaf splits"
  }
}
if {$step eq "slow"} {
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 4 -setup_margin 10 -verbose
report_eco "touch-up $step, after repair"
set changed [eco_changed $masters]
utl::info FLW 973 "Touch-up $step changed [llength $changed] cells and removed [expr {[dict size $masters] + [llength $changed] - [llength [$block getInsts]]}]."
eco_place $changed
utl::info FLW 974 "Touch-up $step takes up the wires of [take_up_changed $changed $pins] nets."

# The nets whose wires were taken up are listed for the fast step, which gives them guides.
set changed_nets $::touchup_taken_names
if {$step eq "fast"} {
  set listing [open $results/6_1_touchup_nets.txt]
  set changed_nets [lsort -unique [concat $changed_nets [split [string trim [read $listing]] "\n"]]]
  close $listing
}
if {$step eq "slow"} {
  set listing [open $results/6_1_touchup_nets.txt w]
  puts $listing [join $changed_nets "\n"]
  close $listing
  write_db $results/6_1_touchup.odb
  exit
}

# Guides for the changed nets. The incremental global route of the changed nets sees the
# congestion of the whole routed top, and on the touch-up's trial on the base of run
# rsp_top 08 it was still removing overflow after 17 minutes, with and without the flow's
# layer derating. So each changed net gets guides over the box of its pins, 2 um wider on
# every side, on every routing layer and between each pair of neighbouring layers, and the
# detailed router finds its way inside them. A changed net whose pins all still lie in its
# old guides keeps them, as do the other nets, from the route that the touch-up started from.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
# A net keeps its old guides when every one of its pins still lies in one of them.
proc pins_in_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  if {[llength $boxes] == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
set guided 0
set kept 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[pins_in_guides $net]} {
    incr kept
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  for {set i 0} {$i < [llength $layers]} {incr i} {
    set layer [lindex $layers $i]
    set guide [odb::dbGuide_create $net $layer $layer $rect 0]
    if {$i == 0} {
      $guide setIsConnectedToTerm 1
    }
    if {$i + 1 < [llength $layers]} {
      odb::dbGuide_create $net $layer [lindex $layers [expr {$i + 1}]] $rect 0
    }
  }
  incr guided
}
utl::info FLW 972 "Touch-up gives $guided changed nets guides over their pins; $kept keep theirs."

# A net without guides would be left unrouted by the detailed router, after its whole run.
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
    if {$unguided < 10} {
      utl::warn FLW 978 "Net [$net getName] has no guides."
    }
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 979 "$unguided nets have no guides for the detailed router."
}
# With the old wires of the nets around the changes left in place, the detailed router
# stopped on pins without access points (DRT-1231) in its third pass on the touch-up's trial
# on the base of run rsp_top 08, and each stop starts the route again. So every wire is
# taken up, and the router routes the whole top along the guides, the unchanged nets' as
# the ECO's route left them.
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 977 "Touch-up takes up the wires of all $taken routed nets and routes them again along their guides."
eco_detailed_route
eco_fill
# The database is written ahead of extraction, which drops the router's patches. Its
# constraints are the flow's, as the closing ECO wrote them.
write_db $results/6_1_fill.odb
file copy -force $results/6_1_round1.sdc $results/6_1_fill.sdc
eco_extract 6_1_fill
report_eco "touch-up, after routing"
