# Procedures that the closing ECO (eco.tcl) and its touch-up (eco_touchup.tcl) share

# Worst setup and hold slack, and slew misses, of each loaded corner
proc report_eco {label} {
  set parts {}
  foreach name [sta::scenes] {
    lappend parts [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $name \
      [worst_slack -scene $name -max] [total_negative_slack -scene $name -max] \
      [worst_slack -scene $name -min] [total_negative_slack -scene $name -min]]
  }
  utl::info FLW 950 [format "ECO %s: %s; %d slew misses, worst slew slack %.1f ps." $label \
    [join $parts "; "] [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

# The master of every instance, to find the cells that a repair adds or resizes
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The instances that are new or of another master than in masters
proc eco_changed {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legal placement of the changed cells only: the others are locked meanwhile
proc eco_place {changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Detailed routing, with the flow's own antenna repair. A net that stops the router with
# DRT-1231 (a pin without an access point) loses its wire, and the route starts again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1]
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
    utl::info FLW 954 "ECO reroutes [$net getName] after DRT-1231 on $inst_name/$term_name."
    odb::dbWire_destroy [$net getWire]
  }
  if {[repair_antennas]} {
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 953 "The ECO left unrouted nets."
  }
}

# Fill and supply connections. global_connect leaves the supply pins of do-not-touch cells
# alone, and the clock pad buffers that post_cts.tcl adds after the H-tree's own
# global_connect are do-not-touch, so their mark is lifted while the supplies are tied.
proc eco_fill {} {
  set block [ord::get_db_block]
  filler_placement $::env(FILL_CELLS)
  set untouched {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    utl::error FLW 955 "$open_supplies supply pins are on no net after global_connect."
  }
  check_placement
}

# Extraction of the routed top into RESULTS_DIR/name.spef, read for every loaded corner
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Fails when the extracted parasitics reach too few nets: read_spef only warns of nets that
# it does not find (STA-1650), and a database read from DEF, which keeps no hierarchy, finds
# none of the nets inside the units, whose names the extractor writes with the divider.
proc eco_check_annotation {allowed} {
  utl::teeStringBegin
  report_parasitic_annotation
  set output [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $output -> missing]} {
    utl::error FLW 958 "report_parasitic_annotation gave no count of unannotated drivers."
  }
  if {$missing > $allowed} {
    utl::error FLW 959 "$missing drivers have no extracted parasitics (at most $allowed allowed)."
  }
  utl::info FLW 949 "$missing drivers have no extracted parasitics."
}

# The register clock pins of a clock leaf net, each as {iterm x y}: empty unless the net is a
# clock net driven by a buffer that may change, and drives registers only
proc eco_leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set leaf [$driver getInst]
  if {[$leaf isDoNotTouch] || [$leaf findITerm A] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    # The tree builder's dummy loads (clkload*) stay on the leaf's own net.
    if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Clock leaf split: a second buffer of the leaf's own kind on the same parent net, at the
# centre of the far half of the leaf's registers (along the longer side, from the leaf
# buffer), which it then drives. Both halves keep one buffer level, so the registers' depth
# in the tree is unchanged. Returns the new buffer.
proc eco_split_leaf {net sinks name} {
  set block [ord::get_db_block]
  set leaf [[$net getFirstOutput] getInst]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  lassign [$leaf getLocation] leaf_x leaf_y
  set leaf_coordinate [expr {$axis == 1 ? $leaf_x : $leaf_y}]
  set ordered [lsort -integer -index $axis $sinks]
  set half [expr {[llength $ordered] / 2}]
  set low [lrange $ordered 0 [expr {$half - 1}]]
  set high [lrange $ordered $half end]
  set low_centre [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / [llength $low]}]
  set high_centre [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / [llength $high]}]
  set far [expr {abs($high_centre - $leaf_coordinate) >= abs($low_centre - $leaf_coordinate) ? $high : $low}]
  set master [$leaf getMaster]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / [llength $far]}]
  $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set parent [[$leaf findITerm A] getNet]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $new_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  return $buffer
}

# Splits every clock leaf net whose registers (at least min_sinks) span more than span_um
# (half perimeter) with eco_split_leaf. The new buffers are named prefix_N, N counting from
# first. Returns each split net with its new buffer, as {net buffer} pairs.
proc eco_split_wide_leaves {span_um min_sinks prefix first} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$span_um * $dbu}]
  set split {}
  foreach net [$block getNets] {
    set sinks [eco_leaf_sinks $net]
    if {[llength $sinks] < $min_sinks} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $limit} {
      continue
    }
    set buffer [eco_split_leaf $net $sinks ${prefix}_[expr {$first + [llength $split]}]]
    utl::info FLW 956 [format "Split clock leaf %s (%d registers over %.1f um) with %s." [$net getName] \
      [llength $sinks] [expr {double($span) / $dbu}] [$buffer getName]]
    lappend split [list $net $buffer]
  }
  return $split
}

# The flow's constraints for a session with one corner loaded: the tree stage's two hold
# exceptions on axi_clk (post_cts.tcl), which only the two-corner sessions need, are left
# out, so that hold into and out of axi_clk is timed as sign-off times it. write_sdc breaks
# long commands over lines, which are joined first. The constraints read are written to
# out_sdc.
proc eco_read_sdc_one_corner {source_sdc out_sdc} {
  set source [open $source_sdc]
  set lines [split [string map [list "\\\n" ""] [read $source]] "\n"]
  close $source
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_false_path -hold\s+-(from|to) \[get_clocks \{?axi_clk\}?\]$} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped != 2} {
    utl::error FLW 971 "$source_sdc holds $dropped of the two hold exceptions on axi_clk."
  }
  set constraints [open $out_sdc w]
  puts $constraints [join $kept "\n"]
  close $constraints
  read_sdc $out_sdc
}
