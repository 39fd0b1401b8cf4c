# Closing ECO on the routed top: a slower threshold for the data cells of input paths that
# are short of hold at FF, with every wire left as routed
#
# The global-route stage repairs the inputs' hold in one-corner sessions (hold_corner.tcl), on
# the global route's estimate and against the top's own mean register. On run rsp_top 17
# both fell short of flat timing: the estimate read scan_in[65]'s long wire 21 ps slower than
# extraction, and flat timing refers the inputs' budgets to an engine register about 11 ps
# earlier at FF. Flat hold read -4.0 ps (shift) and -3.2 ps (func) from scan_in[65],
# scan_in[64] and s_axi_wdata[20] into their first flops. A repair with new buffers needs
# the router again, and on a copy of that routed top the router stopped twice with DRT-1231
# at pins that the repair had not touched. The scan inputs' paths run through two LVT
# buffers only (the port's buffer and one placement buffer), the AXI input's through its
# LVT port buffer and SLVT gates of the register block. An ASAP7 cell of the next slower
# threshold (SLVT to LVT, LVT to RVT) has the same outline, pins and metal, so it takes the
# other's place with every wire as routed; the layout changes in the threshold implant only.
#
# One session a corner and mode, on the routed top's extracted parasitics
# (RSP_TOP_THRESHOLD_STEP):
#   fast_func, fast_shift  at FF, paths from the inputs with hold slack under
#                          RSP_TOP_THRESHOLD_HOLD_TARGET (ps) get their data cells swapped to
#                          the slower threshold, round by round, under the constraints and
#                          port margins of the global route's hold sessions;
#   slow_func, slow_shift  at SS, every path through a swapped cell keeps setup slack of at
#                          least RSP_TOP_THRESHOLD_SETUP_FLOOR (ps), and no pin is over its
#                          slew limit; either miss stops the stage.
# The swaps are listed in RESULTS_DIR/6_1_threshold_swaps.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_common.tcl

set step $::env(RSP_TOP_THRESHOLD_STEP)
if {![regexp {^(fast|slow)_(func|shift)$} $step -> corner mode]} {
  utl::error FLW 801 "RSP_TOP_THRESHOLD_STEP is '$step'; it must be fast_func, fast_shift, slow_func or slow_shift."
}
if {$::env(CORNERS) ne $corner} {
  utl::error FLW 802 "The threshold step '$step' needs CORNERS=$corner, not '$::env(CORNERS)'."
}
set results $::env(RESULTS_DIR)
set swap_file $results/6_1_threshold_swaps.txt
read_db $results/6_1_fill.odb
set block [ord::get_db_block]
read_spef $results/6_1_fill.spef

# The constraints of the global route's hold sessions (hold_corner.tcl): the mode's own, with
# scan_en free in shift mode, and at FF the same port margins, for the same reference gap.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source $::env(RSP_TOP_SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  if {$corner eq "fast"} {
    set_input_delay {*}$outside -min [expr {-$::env(RSP_TOP_SHIFT_PORT_HOLD_MARGIN)}] \
      [get_ports s_axi_* -filter "direction == input"]
  }
} else {
  source $::env(RSP_TOP_FLOW_SDC)
  set_false_path -setup -from [get_ports scan_en]
}
if {$corner eq "fast"} {
  set_input_delay {*}$outside -min [expr {-$::env(RSP_TOP_CORE_PORT_HOLD_MARGIN)}] \
    [get_ports {seg_in_valid seg_in_data[*] axi_phase scan_in[*]}]
}
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
  utl::info FLW 803 "Threshold step $step: port budgets of [lindex [split $key ,] 0] refer to [get_full_name $pin]."
}

# The master of the next slower threshold, or "" where there is none
proc threshold_slower {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set slower [string range $master_name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $slower] ne "NULL"} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# Paths from the inputs with hold slack under the target, one to an endpoint (-slack_max is in
# the constraints' unit, ps; a path's own slack is in seconds)
proc threshold_short_paths {target_ps} {
  return [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $target_ps]
}

# Data cells of a path that can take a slower threshold: combinational, on no clock net,
# not marked do-not-touch
proc threshold_candidates {path} {
  set block [ord::get_db_block]
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock && [threshold_slower [$master getName]] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

proc threshold_report {label paths} {
  utl::info FLW 804 "Threshold step: $label, [llength $paths] input paths under the target."
  foreach path $paths {
    utl::info FLW 805 [format "  %.1f ps %s -> %s" [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {$corner eq "fast"} {
  set target $::env(RSP_TOP_THRESHOLD_HOLD_TARGET)
  report_eco "threshold step $step, before"
  set swaps [open $swap_file a]
  for {set round 1} {$round <= 4} {incr round} {
    set paths [threshold_short_paths $target]
    threshold_report "round $round" $paths
    set chosen [dict create]
    foreach path $paths {
      foreach inst [threshold_candidates $path] {
        dict set chosen [$inst getName] $inst
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name inst} $chosen {
      set old [[$inst getMaster] getName]
      set new [threshold_slower $old]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[[$inst getMaster] getName] ne $new} {
        utl::error FLW 806 "$name did not take $new."
      }
      puts $swaps "$step $name $old $new"
      utl::info FLW 807 "Threshold step $step: $name $old -> $new."
    }
  }
  close $swaps
  set paths [threshold_short_paths $target]
  threshold_report "after the swaps" $paths
  if {[llength $paths] > 0} {
    utl::warn FLW 808 "[llength $paths] input paths stay under the hold target of $target ps at $step; sign-off and flat timing judge them."
  }
  report_eco "threshold step $step, after"
  write_db $results/6_1_fill.odb
} else {
  # Setup and slew at SS through every swapped cell
  set floor $::env(RSP_TOP_THRESHOLD_SETUP_FLOOR)
  set swapped {}
  if {[file exists $swap_file]} {
    set source [open $swap_file]
    foreach line [split [string trim [read $source]] "\n"] {
      if {$line ne ""} {
        lappend swapped [lindex $line 1]
      }
    }
    close $source
  }
  report_eco "threshold step $step"
  set short 0
  foreach name [lsort -unique $swapped] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 809 "Swapped cell $name is not in the top."
    }
    foreach path [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      utl::info FLW 810 [format "Threshold step %s: %s setup %.1f ps (%s -> %s)." $step $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < $floor} {
        incr short
      }
    }
  }
  if {$short > 0} {
    utl::error FLW 811 "$short paths through swapped cells have under $floor ps of setup slack at SS ($mode)."
  }
  if {[sta::max_slew_violation_count] > 0} {
    utl::error FLW 812 "[sta::max_slew_violation_count] pins are over their slew limit at SS ($mode) after the threshold swaps."
  }
  utl::info FLW 813 "Threshold step $step: [llength [lsort -unique $swapped]] swapped cells keep $floor ps of setup; no slew miss."
}
