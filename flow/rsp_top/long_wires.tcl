# Long wires at global route
#
# The global route's estimate reads the far pins of long nets along the central channel at
# about half their extracted slew: 180 to 194 ps against 330 to 365 ps in run rsp_top 12, and
# in run rsp_top 21 a 174 um net that the estimate had passed routed to 365 ps at SS (limit
# 320 ps). A margin on every net would buffer thousands of short ones, so we buffer only the
# nets with a sink more than span_um from the driver whose estimated slew there is over
# slew_ps. The buffer goes halfway to the far sinks, and the slew repair that follows sizes it.
proc rsp_buffer_long_wires {span_um slew_ps buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }

  # Candidates by geometry and estimated slew
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
        || [$net getNonDefaultRule] ne "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      utl::error FLW 940 "Net [$net getName] is not in the timing graph."
    }
    set drivers [sta::net_driver_pins $sta_net]
    if {[llength $drivers] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found driver_x driver_y
    if {!$found} {
      continue
    }
    set far {}
    set farthest 0
    set loads {}
    foreach pin [sta::net_load_pins $sta_net] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      lappend loads [list $pin $x $y $distance]
      if {$distance > $span_um && [get_property $pin slew_max] > $slew_ps} {
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    if {$farthest > 0} {
      lappend candidates [list $sta_net $driver_x $driver_y $farthest $loads]
    }
  }

  # One buffer per net, driving every sink beyond half the farthest one's distance
  set count 0
  foreach candidate $candidates {
    lassign $candidate sta_net driver_x driver_y farthest loads
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin x y distance
      if {$distance >= $farthest / 2} {
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set middle_x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set middle_y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    utl::info FLW 941 [format "Long wire %s: %d of %d sinks up to %.1f um away, buffered at (%.1f, %.1f)." \
      [get_full_name $sta_net] [llength $pins] [llength $loads] $farthest $middle_x $middle_y]
    incr count
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins \
      -location [list $middle_x $middle_y] -buffer_name long_wire_$count -net_name long_wire_net_$count
  }
  utl::info FLW 942 "$count long wires buffered."
  return $count
}
