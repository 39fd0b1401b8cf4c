# Global routing layers and capacity

# Over the engines only M6 and M7 are open to the top's signals, and the router keeps fewer
# M6 tracks along the engines' north bands and the grid's via stacks, so M6 and M7 are
# derated only a little. The lower layers keep the platform's derating.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# The stage's slew repair also buffers every wire longer than RSP_TOP_GRT_MAX_WIRE um. On run
# rsp_top 12 the repair with 35% of slew margin left 17 pins over the limit after extraction,
# all at the far end of long wires: two-pin nets of 180 to 200 um between repair buffers along
# the central channel and the scan inputs' 136 um drops from the north edge to their input
# buffers in the channel, which the estimate read at 180 to 194 ps and extraction at 330 to
# 365 ps.
if {[info commands ::repair_design_helper_stock] eq "" && [info exists ::env(RSP_TOP_GRT_MAX_WIRE)]} {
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
