# Rows, endcaps and taps
# Rows are cut around the engines and kept down to 2 um, so the channels keep rows for
# buffers, and every remaining row gets endcaps and taps.
set tap $::env(TAP_CELL_NAME)
cut_rows -endcap_master $tap -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 2
place_endcaps -left_edge $tap -right_edge $tap -prefix PHY_EDGE_
place_tapcells -master $tap -distance 25

# Channel rows
# Every row, the short ones between the engines too, must hold a tap. The endcaps are taps
# on this kit, so a row gets one at its centre only where it still has none.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $tap_master "PHY_CHANNEL_TAP_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 906 "$added taps added in rows that had none"
