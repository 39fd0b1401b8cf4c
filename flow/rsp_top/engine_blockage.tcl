# Routing blockage on M5 over each engine, less its north band
# The top reads the engine's routing view (scripts/engine_routing_view.py), whose M5
# obstruction covers only a band along the engine's north edge, where its M5 pins are, so
# that the global router does not halve M6 over the engines. This blockage closes the rest
# of M5 there to the top's wires and to its grid's M5 straps; the grid still drops its via
# stacks onto the engines' supply straps. The router does not halve M6 over a routing
# blockage. The grid script sources this file, also when an ECO makes the grid again, so
# blockages that already stand are kept as they are.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set standing [lmap obstruction [$block getObstructions] {
  expr {[[$obstruction getBBox] getTechLayer] eq $m5 ? $obstruction : [continue]}}]
if {[llength $standing] == 8} {
  return
}
if {[llength $standing] != 0} {
  utl::error FLW 935 "[llength $standing] M5 blockages stand in the top, not 0 or 8"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rsp_engine"} {
    continue
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m5} {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 931 "the engine's routing view has [llength $boxes] M5 obstructions, not the north band"
  }
  set band [lindex $boxes 0]
  set x0 [$band xMin]
  set x1 [$band xMax]
  set y1 [$band yMin]
  # Engines stand in R0 (row 0) or MX (row 1, mirrored about the x axis).
  lassign [$inst getLocation] llx lly
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {
      set ya $lly
      set yb [expr {$lly + $y1}]
    }
    MX {
      set ya [expr {$lly + $height - $y1}]
      set yb [expr {$lly + $height}]
    }
    default {
      utl::error FLW 934 "[$inst getName] stands in [$inst getOrient], not R0 or MX"
    }
  }
  odb::dbObstruction_create $block $m5 [expr {$llx + $x0}] $ya [expr {$llx + $x1}] $yb
  incr count
}
if {$count != 8} {
  utl::error FLW 932 "M5 blockages made over $count engines, not 8"
}
utl::info FLW 933 "M5 routing blockage over $count engines, less their north bands"
