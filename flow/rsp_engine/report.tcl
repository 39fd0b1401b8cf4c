# Stage summary: timing at each corner, cells by kind and area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(ENGINE_REPORT_STAGE)
set report [open $::env(REPORTS_DIR)/engine_$stage.rpt w]

foreach scene $::env(CORNERS) {
  set setup [worst_slack -scene $scene -max]
  set tns [total_negative_slack -scene $scene -max]
  set hold [worst_slack -scene $scene -min]
  set hold_tns [total_negative_slack -scene $scene -min]
  puts $report [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $scene $setup $tns $hold $hold_tns]
}

set cells 0
set hold_buffers 0
set hold_area 0
set clock_buffers 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_pad)} [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $report [format "cells %d, cell area %.1f um2, clock buffers %d, SLVT %.1f%%" \
  $cells $cell_area $clock_buffers [expr {100.0 * $slvt / $cells}]]
puts $report [format "hold buffers %d, %.1f um2, %.1f%% of cell area" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/engine_$stage.rpt]
