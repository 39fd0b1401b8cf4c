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

# Every macro has its pins on the left edge (M4). The macros stand in pairs around
# one shared pin gap: the first of a pair is mirrored (MY), so that its pins face
# east, and the second stands R0 with its pins facing west. Neighbouring pairs stand
# back to back and the outer macros are flush with the west and east core edges, so
# all the width that the macros leave goes to the gaps. The row stands on the south
# core edge, so that no short rows are left under it.
set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set count [llength $srams]
if {$count % 2 != 0} {
  utl::error FLW 924 "$count SRAMs do not make pairs."
}
set pairs [expr {$count / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set gap [expr {($core_width - $count * $width) / $pairs / $grid * $grid}]

# Each gap carries the pins of two macros (278 nets) up on M3 and M5 and holds
# their hold buffers, which needs 7.5 um at 87% of the tracks.
if {$gap < round(7.5 * $dbu)} {
  utl::error FLW 922 "The SRAM row leaves gaps of [expr {double($gap) / $dbu}] um, under 7.5 um."
}
set west [$core xMin]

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
  set pair [expr {$index / 2}]
  set x [expr {$west + $pair * (2 * $width + $gap)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $width + $gap}]
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($south) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 923 "[$inst getName] at [expr {double($x) / $dbu}] [expr {double($south) / $dbu}] $orientation"

  # The placer would fill the gap with logic and block the pin escapes, so the
  # gap gets a soft blockage. Buffers for the macro pins can still go there.
  if {$orientation eq "R0"} {
    create_blockage -soft -region [list [expr {double($x - $gap) / $dbu}] [expr {double($south) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($south + $height) / $dbu}]]
  }
}
