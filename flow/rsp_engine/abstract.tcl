# Engine abstract: the timing view of one corner, and the LEF

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# A routed database is read with its extracted parasitics, an earlier one with
# estimates. Once the tree is built its clocks are propagated, so that the view's
# arcs carry the tree's latency, which lets the top start from the engine's tree
# stage.
set database $::env(ABSTRACT_DATABASE)
set routed [string match *6_final.odb $database]
set tree_built [regexp {(4_cts|5_[0-9a-z_]*|6_final)\.odb$} $database]
read_db $database
utl::info FLW 991 "Abstract for $corner from $database."

# write_timing_model counts an input's driving cell into every arc from it, and
# the top derates the view's arcs once more, so the view is written from the
# functional constraints without driving cells or derates. scan_en is left free,
# as in the flow, so that the view keeps the scan arcs.
set source [open constraints/rsp_engine.func.sdc]
set lines [split [read $source] "\n"]
close $source
set constraints [open $::env(ABSTRACT_DIR)/rsp_engine_$corner.sdc w]
puts $constraints "set scan_enable_free 1"
foreach line $lines {
  if {![regexp {^(set_driving_cell|set_timing_derate) } $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc $::env(ABSTRACT_DIR)/rsp_engine_$corner.sdc

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef [file rootname $database].spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rsp_engine_$corner -cell_name rsp_engine \
  $::env(ABSTRACT_DIR)/rsp_engine_$corner.lib

# Register clocks behind each port
# The view's arcs fold the engine's clock latency into its data delays, so the top's tree
# stage reads the registers' own arrivals from here (earliest and latest after the clock pin,
# in ps) to pad the top's registers that face them (flow/rsp_top/post_cts.tcl).
set clocks [open $::env(ABSTRACT_DIR)/rsp_engine_${corner}_clocks.txt w]
sta::worst_slack_cmd max
puts $clocks "# port earliest latest registers, rsp_engine at $corner, from [file tail $database]"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk" || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set times {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell] {
      if {![get_property $clock_pin is_register_clock]} {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
      if {![dict exists $arrival core_clk]} {
        utl::error FLW 995 "No arrival of core_clk at [get_full_name $clock_pin]."
      }
      lappend times [sta::time_sta_ui [lindex [dict get $arrival core_clk] 1]]
    }
  }
  if {[llength $times]} {
    puts $clocks [format "%s %.1f %.1f %d" $name [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}
close $clocks
if {$corner eq "SS"} {
  set lef $::env(ABSTRACT_DIR)/rsp_engine.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstructions end at the routed shapes nearest each edge, so they moved with
  # every route of the engine (the south edge from 0.517 to 0.175 um between runs
  # rsp_engine 09 and 10), and a top routed against one view shorted to the engine of the
  # next. Every obstruction covers the whole outline instead.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set inside 0
  set rewritten 0
  set kept {}
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^  END} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s+RECT } $line]} {
      set line $outline
      incr rewritten
    }
    lappend kept $line
  }
  if {$rewritten == 0} {
    utl::error FLW 993 "No obstruction found in $lef."
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  utl::info FLW 994 "$rewritten obstructions of the abstract set to the outline."
}
