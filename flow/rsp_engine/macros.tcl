# SRAM row along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] == 0} {
  utl::error FLW 921 "No fakeram_256x64 instance found."
}

# Every macro has its pins on the left edge (M4), so each one gets the routing gap
# to its left, and the last one ends flush with the east core edge. The row stands
# on the south core edge, so that no short rows are left under it.
set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set count [llength $srams]
set core_width [expr {[$core xMax] - [$core xMin]}]
set grid [expr {round(0.432 * $dbu)}]
set gap [expr {($core_width - $count * $width) / $count / $grid * $grid}]
if {$gap < round(4.0 * $dbu)} {
  utl::error FLW 922 "The SRAM row leaves gaps of [expr {double($gap) / $dbu}] um, under 4 um."
}
set east [$core xMax]

# Lowest place on the south core edge that puts the macro's M4 pins on M4 tracks
set pin_offset ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  break
}
set south ""
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  set y [expr {$track - $pin_offset}]
  if {$y >= [$core yMin] && ($south eq "" || $y < $south)} {
    set south $y
  }
}

for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $srams $index]
  set x [expr {$east - ($count - $index) * $width - ($count - 1 - $index) * $gap}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($south) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # The placer would fill the gap with logic and block the pin escapes, so the
  # gap gets a soft blockage. Buffers for the macro pins can still go there.
  set gap_left [expr {$x - $gap}]
  if {$index == 0} {
    set gap_left [$core xMin]
  }
  create_blockage -soft -region [list [expr {double($gap_left) / $dbu}] [expr {double($south) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($south + $height) / $dbu}]]
  utl::info FLW 923 "[$inst getName] at [expr {double($x) / $dbu}] [expr {double($south) / $dbu}] R0"
}
