# Engine floorplan

# Fixed outline. The first full-size synthesis (RANGE_SLOTS 5) gave 2,879.6 um2 of
# standard cells (21,614) and 4,213.4 um2 of SRAMs (6 x 702.24), which fill 54% of a
# core of 13,135 um2. The SRAM row sets the width. Six macros take 100.32 um, and
# each of the three shared pin gaps carries the 278 nets of two macros up out of the
# row on M3 and M5, which give about 42 tracks per um beside the supply straps. A
# square core (114.6 um) would leave 4.8 um gaps with fewer tracks than nets, so the
# gaps are 8.6 um (76% of their tracks), which also leaves room for the hold buffers
# (five per input, 740 BUFx2 or 54 um2, a sixth of the gap between keep-outs). On
# the track and row grids (0.432 um across, 2.16 um up) the core is 126.144 x 103.68
# um (54.2%) with a margin of 0.54 um.
set die_area {0 0 127.224 104.76}
set core_area {0.54 0.54 126.684 104.22}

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
