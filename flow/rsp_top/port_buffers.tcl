# Input port buffers between their pins and their loads
#
# Timing-driven placement pulls an input's port buffer toward its loads. The scan inputs on the
# north edge then got their buffers in the central channel, and the port wire ran down a plain
# channel on M3 for 125 um (run rsp_top 13: 351 ps at the buffer's input, limit 320 ps). The
# port drives that wire, so no repair can buffer it, and the flow's delay estimate read it at
# 185 ps. A buffer farther than the reach below from its pin is therefore placed halfway
# between the pin and the centre of its loads, which halves both wires.
#
# The scan inputs' buffers are the exception (RSP_TOP_PORT_BUFFER_AT_PIN). Halfway put them
# eight to a vertical channel at y = 196 um, and the tree stage's global route then took the
# H-tree's root out of the central channel onto M7 and M6 over engines 4 and 5 (runs rsp_top
# 14 and 15: insertion 624 ps, run 13: 582 ps). The same route with those buffers back beside
# their loads ran along the channel. A scan input's buffer is therefore placed at its pin, in
# the strip along the die's edge, out of the channels; it drives the whole wire to its loads,
# which the placement's repair can size and buffer, as it cannot a port wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(RSP_TOP_PORT_BUFFER_REACH) * $dbu)}]
set at_pin_patterns [expr {[info exists ::env(RSP_TOP_PORT_BUFFER_AT_PIN)] ? $::env(RSP_TOP_PORT_BUFFER_AT_PIN) : {}}]
set moved 0
set pinned 0
set farthest 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks [$net getITerms]
  if {[llength $sinks] != 1} {
    continue
  }
  set buffer [[lindex $sinks 0] getInst]
  if {![regexp {^input[0-9]+$} [$buffer getName]] || ![[$buffer getMaster] isCoreAutoPlaceable]} {
    continue
  }

  set pin [$bterm getBBox]
  set cell [$buffer getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]
  if {$distance <= $reach} {
    continue
  }

  # Centre of the loads
  set load_x 0
  set load_y 0
  set loads 0
  set output [$buffer findITerm Y]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
      }
    }
  }
  if {$loads == 0} {
    continue
  }

  # Halfway, or at the pin, kept in the core; detailed placement legalizes it
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  set at_pin 0
  foreach pattern $at_pin_patterns {
    if {[string match $pattern [$bterm getName]]} {
      set at_pin 1
    }
  }
  if {$at_pin} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {$pin_y - $height / 2}]
    incr pinned
  } else {
    set x [expr {($pin_x + $load_x / $loads) / 2 - $width / 2}]
    set y [expr {($pin_y + $load_y / $loads) / 2 - $height / 2}]
  }
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - $width))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - $height))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
  set farthest [expr {max($farthest, $distance)}]
}

utl::info FLW 995 "Moved $moved input port buffers, [expr {$moved - $pinned}] halfway to their loads and $pinned to their pins, the farthest from [format %.1f [expr {$farthest / double($dbu)}]] um."
