# Long wires at global route
#
# The global route's estimate reads the far pins of long nets along the central channel at
# about half their extracted slew: 180 to 194 ps against 330 to 365 ps in run rsp_top 12, and
# in run rsp_top 21 a 174 um net that the estimate had passed routed to 365 ps at SS (limit
# 320 ps). A margin on every net would buffer thousands of short ones, so we buffer only the
# nets with a sink more than span_um from the driver whose estimated slew there is over
# slew_ps. The buffer goes halfway to the far sinks, and the slew repair that follows sizes it.
#
# Nets driven by a tie cell are left alone: they hold a constant and never switch. On run
# rsp_top 24, 68 of the 924 buffers went on such nets, from the tie cells of the engines'
# unused seg_data inputs (placed at the top's west edge) to the engine pins up to 460 um
# away. The engine abstract's pins have no slew limit, the buffers' inputs have, and after
# route 21 of those inputs were over it at SS (up to 708 ps against 320 ps), which stopped
# the closing ECO.
proc rsp_constant_driver {iterm} {
  foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {INPUT INOUT}} {
      return 0
    }
  }
  return 1
}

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
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    if {[rsp_constant_driver $driver]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} {
      continue
    }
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
      lappend candidates [list $net $driver_x $driver_y $farthest $loads]
    }
  }

  # One buffer per net, driving every sink beyond half the farthest one's distance. It is
  # made in the database, as the tree stage makes its pad buffers, since insert_buffer
  # legalized the whole block after every buffer (20 s each on the engine); the session's
  # own legal placement of changed cells follows.
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 943 "No cell $buffer_cell."
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate net driver_x driver_y farthest loads
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load pin x y distance
      if {$distance >= $farthest / 2} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set middle_x [expr {round(($driver_x + $sum_x / [llength $far]) / 2.0)}]
    set middle_y [expr {round(($driver_y + $sum_y / [llength $far]) / 2.0)}]
    utl::info FLW 941 [format "Long wire %s: %d of %d sinks up to %.1f um away, buffered at (%.1f, %.1f)." \
      [$net getName] [llength $far] [llength $loads] $farthest \
      [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]
    incr count
    set index $count
    while {[$block findInst long_wire_$index] ne "NULL" || [$block findNet long_wire_net_$index] ne "NULL"} {
      incr index 1000
    }
    set buffer [odb::dbInst_create $block $master long_wire_$index]
    $buffer setLocation [expr {$middle_x - [$master getWidth] / 2}] [expr {$middle_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block long_wire_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach pin $far {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  utl::info FLW 942 "$count long wires buffered."
  return $count
}
