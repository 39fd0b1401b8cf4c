# Placed design: supply check and summary

# Buffers from placement have no supply connections until the rules of the power
# grid are applied again.
global_connect
source $::env(ENGINE_FLOW)/check_supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/engine_place.rpt w]

# Timing at each corner
foreach scene $::env(CORNERS) {
  set setup [worst_slack -scene $scene -max]
  set tns [total_negative_slack -scene $scene -max]
  set hold [worst_slack -scene $scene -min]
  puts $report [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene $setup $tns $hold]
}

# Cells by kind and flavour
set cells 0
set flops 0
set gates 0
set buffers 0
set taps 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {^(SDFH|DFF)} $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d (flops %d, clock gates %d, buffers and inverters %d), taps %d" \
  $cells $flops $gates $buffers $taps]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $report [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Longest paths at the slow corner
puts $report ""
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(REPORTS_DIR)/engine_place.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/engine_place_paths.rpt

puts [exec cat $::env(REPORTS_DIR)/engine_place.rpt]
