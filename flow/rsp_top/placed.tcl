# Placed top: strip cells released, supply connections, channel contents and a summary

# The strips' cells were held while the buffers were legalized. Every one of them must
# still stand in a strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set array_west [expr {round($::env(RSP_WEST_STRIP) * $dbu)}]
set array_east [expr {[$die xMax] - round($::env(RSP_EAST_STRIP) * $dbu)}]
set strays 0
foreach inst $::rsp_strip_cells {
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMax] > $array_west && [$box xMin] < $array_east} {
    incr strays
  }
}
if {$strays > 0} {
  utl::error FLW 909 "$strays of the top's own cells stand in the channels"
}

# Buffers from placement have no supply connections until the rules of the power grid are
# applied again. Every cell and engine must then reach the grid.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Cells by kind and place
set counts [dict create]
set areas [dict create]
set slvt 0
set cells 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffers
  } elseif {[regexp {^(SDFH|DFF)} $name]} {
    set kind flops
  } else {
    set kind logic
  }
  if {$kind ne "taps"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $array_west} {
    set place west
  } elseif {$centre > $array_east} {
    set place east
  } else {
    set place channels
  }
  dict incr counts "$place $kind"
  dict set areas "$place $kind" [expr {[dict exists $areas "$place $kind"] ? \
    [dict get $areas "$place $kind"] + $area : $area}]
}

set report [open $::env(REPORTS_DIR)/top_place.rpt w]
foreach scene $::env(CORNERS) {
  puts $report [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
    [worst_slack -scene $scene -min]]
}
set cell_area 0
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-16s %7d cells %10.1f um2" $key [dict get $counts $key] [dict get $areas $key]]
  set cell_area [expr {$cell_area + [dict get $areas $key]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report [format "area: cells %.1f um2, engines %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(REPORTS_DIR)/top_place.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/top_place_paths.rpt

puts [exec cat $::env(REPORTS_DIR)/top_place.rpt]
