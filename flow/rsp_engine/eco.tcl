# Closing ECO on the routed engine: slew and hold repair, then incremental routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ENGINE_BASE_RESULTS)
read_db $base/6_final.odb
remove_fillers
read_sdc $base/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics
# The resizer estimates every net that it changes from placement, so the estimate
# is made first and the extracted parasitics of the routed base then replace it
# on every net that stays as routed. The estimate alone read setup 90 ps and hold
# 5 ps better than extraction.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

proc report_eco {label} {
  set setup [worst_slack -scene slow -max]
  set hold [worst_slack -scene fast -min]
  set slew_misses [sta::max_slew_violation_count]
  set slew_slack [sta::max_slew_check_slack]
  utl::info FLW 970 [format "ECO %s: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps, %d slew misses, worst slew slack %.1f ps." \
    $label $setup $hold $slew_misses $slew_slack]
}
report_eco "before repair"

# Cells as routed, fill aside
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(ENGINE_FLOW)/pre_route.tcl

# Slew repair. Extraction read the far pins of one long net 14 ps over the limit
# while its estimate had passed, so nets within 10% of the limit are split too.
repair_design -slew_margin 10

# Hold repair. Flat timing across both levels reads hold inside the engine 4 to
# 6 ps worse than the engine alone, and rerouting moves the repaired paths by a
# few ps more, so hold is repaired to 12 ps for at least 8 at sign-off.
repair_timing -hold -hold_margin 12 -setup_margin 10
report_eco "after repair"

# Legal placement of new and resized cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed [expr {[dict size $masters] + [llength $changed] - [llength [$block getInsts]]}]
utl::info FLW 971 "ECO changed [llength $changed] cells and removed $removed."
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every wire, clock nets included, is taken up and the engine is routed again, global and
# detailed, as in the flow's own stages. The router computes pin access again on the
# changed placement, and an old wire that no longer meets an access point stops it with
# DRT-1231, even far from any change. An incremental global route of the rerouted nets
# (the earlier form of this ECO) had not ended after 99 minutes on run rsp_engine 09's
# first base with 1,165 hold buffers at the SRAM inputs, where the flow's whole global
# route of the engine takes about three minutes.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 972 "ECO takes up the wires of $rerouted nets and routes the engine again."
set grt_arguments {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
  set grt_arguments $::env(GLOBAL_ROUTE_ARGS)
}
pin_access
global_route {*}$grt_arguments -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing, with the flow's own antenna repair
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
# A clock net that stops the router with DRT-1231 loses its wire too, and the
# route starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 8 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name term_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  utl::info FLW 974 "ECO reroutes [$net getName] after DRT-1231 on $inst_name/$term_name."
  odb::dbWire_destroy [$net getWire]
}
if {[repair_antennas]} {
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 973 "The ECO left unrouted nets."
}

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing once extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
report_eco "after routing"
set ::env(ENGINE_REPORT_STAGE) eco
source $::env(ENGINE_FLOW)/report.tcl
