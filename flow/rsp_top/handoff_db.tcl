# Second half of the hand-off database: the same DEF read against the engine's delivered
# abstract, whose M5 obstruction covers the whole engine. The top was routed against a
# routing view with that obstruction cut to edge bands and the rest closed by a top-level
# blockage (engine_blockage.tcl), which the DEF keeps, so the wires are the same. Sign-off
# compares the database's engine view with the abstract that it is given.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set replaced 0
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "rsp_engine.lef"} {
    read_lef $::env(RSP_TOP_ABSTRACT_LEF)
    incr replaced
  } else {
    read_lef $lef
  }
}
if {$replaced != 1} {
  utl::error FLW 962 "The flow's LEFs name the engine's routing view $replaced times, not once."
}
read_def $::env(RESULTS_DIR)/6_1_fill_view.def
set block [ord::get_db_block]
set engines 0
set m5_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_engine"} {
    incr engines
  }
}
foreach box [[[ord::get_db] findMaster rsp_engine] getObstructions] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set m5_area [expr {$m5_area + double([$box getDX]) * [$box getDY]}]
  }
}
set master [[ord::get_db] findMaster rsp_engine]
set engine_area [expr {double([$master getWidth]) * [$master getHeight]}]
if {$engines != 8 || $m5_area < 0.5 * $engine_area} {
  utl::error FLW 960 "The hand-off database has $engines engines, and their view obstructs [format %.0f [expr {100.0 * $m5_area / $engine_area}]]% of the engine on M5."
}
utl::info FLW 961 [format "Hand-off database: 8 engines on their abstract, M5 obstructed over %.0f%% of each." \
  [expr {100.0 * $m5_area / $engine_area}]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
