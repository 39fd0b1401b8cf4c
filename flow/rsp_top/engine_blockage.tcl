# Routing blockage on M5 over each engine's interior
# The top reads the engine's routing view (scripts/engine_routing_view.py), whose M5
# obstruction covers only bands along the engine's edges, so that the global router does not
# halve M6 over the engines. This blockage closes the rest of M5 there, after the power grid
# has dropped its via stacks onto the engines' supply straps.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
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
  if {[llength $boxes] != 4} {
    utl::error FLW 931 "the engine's routing view has [llength $boxes] M5 obstructions, not the 4 bands"
  }
  # The bands' outline is the abstract's obstruction, and the narrowest side of a band its width.
  set x0 [lindex [lsort -integer [lmap b $boxes {$b xMin}]] 0]
  set y0 [lindex [lsort -integer [lmap b $boxes {$b yMin}]] 0]
  set x1 [lindex [lsort -integer [lmap b $boxes {$b xMax}]] end]
  set y1 [lindex [lsort -integer [lmap b $boxes {$b yMax}]] end]
  set band [lindex [lsort -integer [lmap b $boxes {expr {min([$b getDX], [$b getDY])}}]] 0]
  # Engines stand in R0 (row 0) or MX (row 1, mirrored about the x axis).
  set ll [$inst getLocation]
  set llx [lindex $ll 0]
  set lly [lindex $ll 1]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {
      set ya [expr {$lly + $y0 + $band}]
      set yb [expr {$lly + $y1 - $band}]
    }
    MX {
      set ya [expr {$lly + $height - ($y1 - $band)}]
      set yb [expr {$lly + $height - ($y0 + $band)}]
    }
    default {
      utl::error FLW 934 "[$inst getName] stands in [$inst getOrient], not R0 or MX"
    }
  }
  odb::dbObstruction_create $block $m5 [expr {$llx + $x0 + $band}] $ya \
    [expr {$llx + $x1 - $band}] $yb
  incr count
}
if {$count != 8} {
  utl::error FLW 932 "M5 blockages made over $count engines, not 8"
}
utl::info FLW 933 "M5 routing blockage over the interior of $count engines"
