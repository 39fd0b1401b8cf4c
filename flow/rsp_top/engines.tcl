# Engine placement
# Engine N sits in column N mod 4 and row N / 4, counted from the south-west. Row 1 is
# mirrored about the x axis, so the north edges of both rows, with the clock, segment and
# configuration pins, face the central channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rsp_engine"} {
    continue
  }
  if {![regexp {^u_engine_([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 903 "unexpected engine instance [$inst getName]"
  }
  set engine_width [expr {[$master getWidth] / double($dbu)}]
  set engine_height [expr {[$master getHeight] / double($dbu)}]
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$::env(RSP_WEST_STRIP) + $column * ($engine_width + $::env(RSP_COLUMN_CHANNEL))}]
  set y [expr {$::env(RSP_SOUTH_MARGIN) + $row * ($engine_height + $::env(RSP_CENTRAL_CHANNEL))}]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  utl::info FLW 904 [format "%s at %.3f %.3f to %.3f %.3f, %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [$inst getOrient]]
}
