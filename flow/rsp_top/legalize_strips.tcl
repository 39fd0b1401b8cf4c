# Legalization in two passes
# The legalizer moves a region's cells far from where global placement left them, so the
# strips' groups are dissolved here. Their cells are first legalized alone, with the engine
# array blocked, and then held in place while the flow legalizes the buffers, which may use
# the channels.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set buffers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL"} {
    lappend buffers $inst
    $inst setPlacementStatus FIRM
  }
}

set ::rsp_strip_cells {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    lappend ::rsp_strip_cells {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set array [odb::dbBlockage_create $block [expr {round($::env(RSP_WEST_STRIP) * $dbu)}] [$die yMin] \
  [expr {[$die xMax] - round($::env(RSP_EAST_STRIP) * $dbu)}] [$die yMax]]
detailed_placement
odb::dbBlockage_destroy $array

foreach inst $buffers {
  $inst setPlacementStatus PLACED
}
foreach inst $::rsp_strip_cells {
  $inst setPlacementStatus FIRM
}
utl::info FLW 908 "[llength $::rsp_strip_cells] strip cells legalized and held,\
  [llength $buffers] buffers left to the flow"
