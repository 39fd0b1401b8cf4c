# Strips for the top's own logic
# Two regions hold every synthesized cell: the output arbiter in the east strip, beside the
# result pins, and every other unit in the west strip. Port, repair, clock tree and hold
# buffers join no group, so they alone may go into the channels between the engines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_units {u_out_arbiter}

# Strip edges on the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set west_edge [expr {round($::env(RSP_WEST_STRIP) * $dbu)}]
set west_edge [expr {[$core xMin] + ($west_edge - [$core xMin]) / $site_width * $site_width}]
set east_edge [expr {[[$block getDieArea] xMax] - round($::env(RSP_EAST_STRIP) * $dbu)}]
set east_edge [expr {[$core xMax] - ([$core xMax] - $east_edge) / $site_width * $site_width}]

set west [odb::dbRegion_create $block west_strip]
odb::dbBox_create $west [$core xMin] [$core yMin] $west_edge [$core yMax]
$west setRegionType INCLUSIVE
set west_group [odb::dbGroup_create $west west_strip]

set east [odb::dbRegion_create $block east_strip]
odb::dbBox_create $east $east_edge [$core yMin] [$core xMax] [$core yMax]
$east setRegionType INCLUSIVE
set east_group [odb::dbGroup_create $east east_strip]

set counts {west 0 east 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set side west
  foreach unit $east_units {
    if {[string match "$unit/*" [$inst getName]]} {
      set side east
    }
  }
  [expr {$side eq "east" ? $east_group : $west_group}] addInst $inst
  dict incr counts $side
}
if {[dict get $counts east] == 0} {
  utl::error FLW 907 "no cells of [join $east_units] found for the east strip"
}

utl::info FLW 905 [format "strips: west to %.3f um with %d cells, east from %.3f um with %d cells" \
  [expr {$west_edge / double($dbu)}] [dict get $counts west] \
  [expr {$east_edge / double($dbu)}] [dict get $counts east]]
