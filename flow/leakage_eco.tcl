# Leakage recovery on a routed database: cells with slack to spare take a slower threshold
#
# An ASAP7 cell of the next slower threshold (SLVT to LVT, LVT to RVT) has the same outline,
# pins and metal as the faster one, so the swap changes the threshold implant only and every
# wire stays as routed. Sequential cells, every cell on a clock net (trunk, H-tree, tree
# buffers, clock gates, the divider) and every cell on a port's net keep their masters, so
# the clock arrivals and the loads that the level above sees do not move.
#
# One session a corner and mode (LEAKAGE_STEP), on the routed database's extracted
# parasitics:
#   slow_func    at SS (LEAKAGE_ACTION = swap), cells whose worst setup slack is above a
#                falling threshold are swapped round by round; a swapped cell that leaves a path under
#                LEAKAGE_SETUP_FLOOR (ps), or a pin over its slew or capacitance limit, is
#                put back;
#   slow_shift,  at SS, the same floor and limits through every swapped cell, in a session
#   slow_func    of its own (LEAKAGE_ACTION = check); a cell that misses goes back to its
#                first master;
#   fast_func,   at FF, hold of the start database (LEAKAGE_ACTION = baseline), then of the
#   fast_shift   swapped one (check): a worse hold, or a miss, stops the stage.
# The swaps are listed in RESULTS_DIR/6_1_leakage_swaps.txt (instance, first master, master).

set step $::env(LEAKAGE_STEP)
if {![regexp {^(slow|fast)_(func|shift)$} $step -> corner mode]} {
  utl::error FLW 821 "LEAKAGE_STEP is '$step'; it must be slow_func, slow_shift, fast_func or fast_shift."
}
set action $::env(LEAKAGE_ACTION)
if {$action ni {swap check baseline} || ($action eq "swap" && $step ne "slow_func")
    || ($action eq "baseline" && $corner ne "fast")} {
  utl::error FLW 834 "LEAKAGE_ACTION is '$action' at $step; only slow_func swaps, and only fast steps take a baseline."
}
set results $::env(RESULTS_DIR)
set swap_file $results/6_1_leakage_swaps.txt
set floor $::env(LEAKAGE_SETUP_FLOOR)

# Libraries of the corner. The clock gate's conditional arc is dropped, as sign-off does,
# since OpenSTA otherwise leaves the registers behind a gate whose SE is held at 1 (shift
# mode) untimed.
set library_dir $results/leakage_libraries
file mkdir $library_dir
set icg_condition {when : "(ENA) + (!ENA * SE)";}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *asap7sc7p5t_SEQ_* [file tail $library]]} {
    if {[string match *.gz $library]} {
      set text [exec gzip -dc $library]
    } else {
      set stream [open $library]
      set text [read $stream]
      close $stream
    }
    if {[string first $icg_condition $text] < 0} {
      utl::error FLW 822 "$library has no clock gate condition to drop."
    }
    set library $library_dir/[file rootname [file tail [string map {.gz {}} $library]]].lib
    set stream [open $library w]
    puts -nonewline $stream [string map [list $icg_condition {}] $text]
    close $stream
  }
  read_liberty $library
}

read_db $results/6_1_fill.odb
set block [ord::get_db_block]

# The tree builder escapes the slashes in the names that it gives under a kept module, and the
# flow's SPEF writes '/' as its divider, so over half of the top's drivers go unannotated when
# both are read as written. With plain slashes in the names, and a copy of the SPEF that has '|'
# as its divider, every routed net is read, as sign-off reads its own extraction. The names go
# back before the database is written.
set renamed {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    lappend renamed $object [$object getName]
    $object rename $plain
  }
}
proc leakage_write_db {path} {
  foreach {object name} $::renamed {
    $object rename $name
  }
  write_db $path
}
set stream [open $results/6_1_fill.spef]
set text [read $stream]
close $stream
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  utl::error FLW 839 "$results/6_1_fill.spef has no '*DIVIDER /' line."
}
set parasitics $results/6_1_leakage_$step.spef
set stream [open $parasitics w]
puts -nonewline $stream [string map [list "\\/" "/"] $text]
close $stream
unset text
proc leakage_read_parasitics {path} {
  sta::set_path_divider |
  read_spef $path
  sta::set_path_divider /
}
leakage_read_parasitics $parasitics

# Constraints of the mode, as sign-off reads them: propagated clocks, on-chip variation with
# the reconvergence credit, recovery, removal and gating checks, and the parasitics read again
# once the constraints have set the loads
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "func"} {
  source $::env(LEAKAGE_FUNC_SDC)
} else {
  source $::env(LEAKAGE_SHIFT_SDC)
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
leakage_read_parasitics $parasitics
file delete $parasitics

# The master of the next slower threshold, or "" where there is none. The top's threshold step
# (flow/rsp_top/threshold_eco.tcl) has the same mapping; it is not shared, since that script is
# an input of release 1.3's own ECO stage.
proc leakage_slower {master_name} {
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

# Cells that may change threshold: combinational standard cells with an output, on no clock
# net and on no net of a port, and not marked do-not-touch. A port's load is the level above's:
# the engine alone sees 4 fF on cfg_rsp_data[44], but at the top its slower driver gave the
# top's long net 334 ps of slew at SS against the 320 ps limit.
proc leakage_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set kept 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        set kept 1
      }
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {$outputs > 0 && !$kept} {
      lappend found $inst
    }
  }
  return $found
}

# Worst setup slack (ps) through a cell's outputs; an untimed cell reads 1e9
proc leakage_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_swap {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 823 "[$inst getName] did not take $master_name."
  }
}

# Instances with a pin over its slew or capacitance limit, and every instance on those pins'
# nets: a slower load has other pin capacitances too, so the miss can come from a neighbour.
proc leakage_limit_cells {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set cells [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        dict set cells [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  return [dict keys $cells]
}

proc leakage_limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Swap list: instance, first master, master now
proc leakage_read_swaps {path} {
  set swaps [dict create]
  if {[file exists $path]} {
    set stream [open $path]
    # Names hold backslashes and brackets, so the fields are split as words, not as a Tcl list.
    foreach line [split [string trim [read $stream]] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3} {
        utl::error FLW 835 "$path: cannot read '$line'."
      }
      dict set swaps [lindex $fields 0] [lindex $fields 1]
    }
    close $stream
  }
  return $swaps
}

proc leakage_write_swaps {path first} {
  set block [ord::get_db_block]
  set stream [open $path w]
  set count 0
  foreach name [lsort [dict keys $first]] {
    set master [[[$block findInst $name] getMaster] getName]
    if {$master ne [dict get $first $name]} {
      puts $stream "$name [dict get $first $name] $master"
      incr count
    }
  }
  close $stream
  return $count
}

proc leakage_shares {label} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [expr {max(1, [dict get $counts SL] + [dict get $counts L] + [dict get $counts R])}]
  utl::info FLW 824 [format "Leakage step %s, %s: SLVT %d (%.2f%%), LVT %d (%.2f%%), RVT %d (%.2f%%) of the standard cells." \
    $::step $label [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]]
}

proc leakage_timing {label} {
  utl::info FLW 825 [format "Leakage step %s, %s: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses." \
    $::step $label [worst_slack -max] [worst_slack -min] [leakage_limit_count]]
}

leakage_timing "start"
leakage_shares "start"

if {$action eq "swap"} {
  # Rounds from the most slack down. A round swaps every cell above its threshold, then puts
  # back each cell of the round that is on a path under the floor or at a limit miss, until
  # none is.
  set first [dict create]
  foreach inst [$block getInsts] {
    dict set first [$inst getName] [[$inst getMaster] getName]
  }
  set limit_misses [leakage_limit_count]
  set cells [leakage_cells]
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  utl::info FLW 826 "Leakage step $step: [llength $cells] cells may change threshold; floor $floor ps; $limit_misses slew or capacitance misses before."
  foreach threshold $::env(LEAKAGE_THRESHOLDS) {
    set round [dict create]
    foreach inst $cells {
      set slower [leakage_slower [[$inst getMaster] getName]]
      if {$slower ne "" && [leakage_slack $inst] >= $threshold} {
        dict set round [$inst getName] [list $inst [[$inst getMaster] getName]]
        leakage_swap $inst $slower
      }
    }
    set swapped [dict size $round]
    set returned 0
    for {set pass 1} {$pass <= 20 && [dict size $round] > 0} {incr pass} {
      set back {}
      dict for {name entry} $round {
        if {[leakage_slack [lindex $entry 0]] < $floor} {
          lappend back $name
        }
      }
      foreach name [leakage_limit_cells] {
        if {[dict exists $round $name] && $name ni $back} {
          lappend back $name
        }
      }
      if {[llength $back] == 0} {
        break
      }
      # Cells of one path share its slack, so putting all of them back would never let any
      # stay. The first passes put back half of them, in name order.
      if {$pass <= 6 && [llength $back] > 1} {
        set back [lrange [lsort $back] 0 [expr {([llength $back] + 1) / 2 - 1}]]
      }
      foreach name $back {
        lassign [dict get $round $name] inst master
        leakage_swap $inst $master
        dict unset round $name
        incr returned
      }
    }
    utl::info FLW 827 [format "Leakage step %s: threshold %s ps, %d cells swapped, %d put back; setup %.1f ps." \
      $step $threshold $swapped $returned [worst_slack -max]]
  }

  # A cell of an earlier round that the later ones left under the floor goes back too.
  for {set pass 1} {$pass <= 20} {incr pass} {
    set back {}
    dict for {name master} $first {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master && [leakage_slack $inst] < $floor} {
        lappend back $inst
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach inst $back {
      leakage_swap $inst [dict get $first [$inst getName]]
    }
    utl::info FLW 833 "Leakage step $step: [llength $back] cells of earlier rounds put back."
  }

  # Paths that stop further swaps: the most critical ones that still hold a faster cell
  set stopping 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$floor + 40}]] {
    set faster 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [dict exists $movable [$inst getName]] \
          && [leakage_slower [[$inst getMaster] getName]] ne ""} {
        incr faster
      }
    }
    if {$faster > 0 && $stopping < 25} {
      utl::info FLW 828 [format "Leakage step %s: stopped at %.1f ps with %d faster cells, %s -> %s." $step \
        [expr {[$path slack] * 1e12}] $faster [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      incr stopping
    }
  }
  set count [leakage_write_swaps $swap_file $first]
  utl::info FLW 829 "Leakage step $step: $count cells on a slower threshold."
  leakage_write_db $results/6_1_fill.odb
} elseif {$corner eq "slow"} {
  set first [leakage_read_swaps $swap_file]
  set limit_misses [leakage_limit_count]
  if {$limit_misses > 0} {
    utl::warn FLW 830 "$limit_misses slew or capacitance misses at SS in $mode mode."
  }
  set returned 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set back {}
    foreach name [dict keys $first] {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne [dict get $first $name] && [leakage_slack $inst] < $floor} {
        lappend back $name
      }
    }
    foreach name [leakage_limit_cells] {
      if {[dict exists $first $name] && $name ni $back} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne [dict get $first $name]} {
        leakage_swap $inst [dict get $first $name]
        incr returned
      }
    }
  }
  set count [leakage_write_swaps $swap_file $first]
  utl::info FLW 831 "Leakage step $step: $returned cells put back; $count cells on a slower threshold keep $floor ps of setup in $mode mode."
  leakage_write_db $results/6_1_fill.odb
} else {
  # A slower data cell only adds hold, but its pins' capacitance differs a little, so hold is
  # held to the start database's, where that was already short.
  set hold [worst_slack -min]
  set baseline_file $results/6_1_leakage_hold_$mode.txt
  if {$action eq "baseline"} {
    set stream [open $baseline_file w]
    puts $stream $hold
    close $stream
    utl::info FLW 836 [format "Leakage step %s: hold at the start %.1f ps." $step $hold]
  } else {
    if {![file exists $baseline_file]} {
      utl::error FLW 837 "$baseline_file is missing; the baseline session must run first."
    }
    set stream [open $baseline_file]
    set start [string trim [read $stream]]
    close $stream
    if {($hold < 0 && $start >= 0) || $hold < $start - 0.5} {
      utl::error FLW 832 [format "Hold at FF in %s mode is %.1f ps after the leakage swaps (%.1f ps at the start)." \
        $mode $hold $start]
    }
    utl::info FLW 838 [format "Leakage step %s: hold %.1f ps after the swaps, %.1f ps at the start." $step $hold $start]
  }
}

leakage_timing "end"
leakage_shares "end"
