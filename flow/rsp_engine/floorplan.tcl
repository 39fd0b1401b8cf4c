# Engine floorplan

# Fixed outline. The first full-size synthesis gave 6,169 um2 of cells (2,657) and
# SRAMs (5 x 702.24), which fill 54% of a core of 11,423 um2. At the planned
# aspect ratio near 0.97, on the track and row grids (0.432 um across, 2.16 um up)
# and with a margin of 0.54 um, the core is 109.08 x 104.76 um (54.0%).
set die_area {0 0 110.16 105.84}
set core_area {0.54 0.54 109.62 105.3}

# Utilization of this netlist over the fixed core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr used [expr {[$master getWidth] * [$master getHeight]}]
}
set core_size [expr {double([$core dx]) * [$core dy]}]
utl::info FLW 961 [format "Engine utilization at synthesis: %.1f%% of %.1f um2." \
  [expr {100.0 * $used / $core_size}] [expr {$core_size / $dbu / $dbu}]]
