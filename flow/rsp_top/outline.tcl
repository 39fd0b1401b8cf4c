# Die outline from the engine's size, the strips, the channels and the margins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_engine"} {
    lappend engines $inst
  }
}
if {[llength $engines] != 8} {
  utl::error FLW 901 "expected 8 rsp_engine instances, found [llength $engines]"
}
set master [[lindex $engines 0] getMaster]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# Two rows of four, so four engines and three channels across, two engines and the central
# channel up. The die is then rounded up to whole sites and rows.
set site_width 0.054
set row_height 0.270
set width [expr {$::env(RSP_WEST_STRIP) + 4 * $engine_width + 3 * $::env(RSP_COLUMN_CHANNEL) \
  + $::env(RSP_EAST_STRIP)}]
set height [expr {$::env(RSP_SOUTH_MARGIN) + 2 * $engine_height + $::env(RSP_CENTRAL_CHANNEL) \
  + $::env(RSP_NORTH_MARGIN)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]

# The core stays one row and ten sites inside the die, so that the outermost rails keep
# their vias to the straps.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {10 * $site_width}] $row_height \
  [expr {$width - 10 * $site_width}] [expr {$height - $row_height}]]
utl::info FLW 902 [format "engine %.3f x %.3f um, die %.3f x %.3f um" \
  $engine_width $engine_height $width $height]
