# Global routing layers and capacity

# Over the engines only M6 and M7 are open to the top's signals, and the router keeps fewer
# M6 tracks along the engines' north bands and the grid's via stacks, so M6 and M7 are
# derated only a little. The lower layers keep the platform's derating.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M6 along the central channel is kept half free of signals. The H-tree's horizontal legs run
# there on M6 at the rule's width and double spacing, and where the global router had filled
# the rest of those M6 tracks with signals the detailed router took the legs off their guides:
# in run rsp_top 12 clk_split_east and clk_leg_east_1 ran 115 and 112 um on M2, the east taps
# came 24 ps after the west ones (tap spread 27.8 ps at SS, 6.9 in run 11) and the east strip's
# registers 40 ps after the tree stage's estimate.
proc rsp_central_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south_top [$die yMin]
  set north_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] <= $middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
      } elseif {[$box yMin] >= $middle} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      }
    }
  }
  if {$south_top == [$die yMin] || $north_bottom == [$die yMax]} {
    utl::error FLW 969 "No central channel between two rows of engines was found."
  }
  return [lmap value [list [$die xMin] $south_top [$die xMax] $north_bottom] {
    expr {double($value) / $dbu}
  }]
}
set_global_routing_region_adjustment [rsp_central_channel] -layer M6 -adjustment 0.5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stage's hold repair can reach the resizer's buffer limit (RSZ-0060), as it does at the
# tree stage. That ends the repair, not the stage: the routed top is then timed and repaired
# again by the closing ECO.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {[catch {::repair_timing_helper_stock {*}$args} message]} {
      if {![string match "*RSZ-0060*" $message]} {
        error $message
      }
      utl::warn FLW 948 "Repair at global route reached the buffer limit: $message"
    }
  }
}

# With RSP_TOP_GRT_MAX_WIRE set (um), the stage's slew repair also buffers every longer wire.
# On run rsp_top 12 the repair with 35% of slew margin left 17 pins over the limit after
# extraction, all at the far end of long wires: two-pin nets of 180 to 200 um between repair
# buffers along the central channel and the scan inputs' 136 um drops from the north edge to
# their input buffers in the channel, which the estimate read at 180 to 194 ps and extraction
# at 330 to 365 ps. At 120 um the repair had not finished after 38 minutes (run rsp_top 13's
# first global route, stopped at 29,000 of 36,400 nets), so it is off by default.
if {[info commands ::repair_design_helper_stock] eq "" && [env_var_exists_and_non_empty RSP_TOP_GRT_MAX_WIRE]} {
  rename ::repair_design_helper ::repair_design_helper_stock
  proc ::repair_design_helper {} {
    set arguments [list -verbose -max_wire_length $::env(RSP_TOP_GRT_MAX_WIRE)]
    append_env_var arguments CAP_MARGIN -cap_margin 1
    append_env_var arguments SLEW_MARGIN -slew_margin 1
    append_env_var arguments MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    log_cmd repair_design {*}$arguments
  }
}

# Global-route parasitics of the H-tree's nets. The estimator scales a net's resistance by its
# non-default width (0.12 to 0.16 um on the H-tree against 0.024 to 0.032 um), while sign-off's
# extraction knows one width per layer, so the wide rule buys no resistance there. With the
# rule read, run rsp_top 12's global route put an engine's clock pin at 150 ps at FF and an
# east-strip register at 338 ps, against 213 and 468 ps extracted, and the repair here passed
# hold paths that sign-off read at -28.4 ps. The rule is lifted while the estimate runs and
# put back at once, so routing still follows it; the same layout then read 216 and 448 ps.
if {[info commands ::rsp_estimate_parasitics_stock] eq ""} {
  rename ::estimate_parasitics ::rsp_estimate_parasitics_stock
  proc ::estimate_parasitics {args} {
    set held {}
    if {"-global_routing" in $args} {
      foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
          lappend held $net $rule
          $net setNonDefaultRule NULL
        }
      }
    }
    set failed [catch {::rsp_estimate_parasitics_stock {*}$args} message options]
    foreach {net rule} $held {
      $net setNonDefaultRule $rule
    }
    return -options $options $message
  }
}
