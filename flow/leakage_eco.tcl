# Leakage recovery on a routed database: cells with slack to spare take a slower threshold
#
# An ASAP7 cell of the next slower threshold (SLVT to LVT, LVT to RVT) has the same outline,
# pins and metal as the faster one, so the swap changes the threshold implant only and every
# wire stays as routed. Every cell of the clock tree (trunk, H-tree, tree buffers, clock
# gates, the divider: any cell whose output carries a clock) and every cell on a port's net
# keep their masters, so the tree's own delays and the loads that the level above sees do not
# move. Registers may swap where LEAKAGE_FLOPS is 1: a slower register's clock pin has about
# 3% less capacitance, which the clock arrivals measured after the step show.
#
# One session a corner and mode (LEAKAGE_STEP), on the routed database's extracted
# parasitics, with LEAKAGE_ACTION:
#   baseline  at FF, the start database's worst hold; at SS, the start database's margin to
#             the engine's port budgets at every engine pin (top only, LEAKAGE_BUDGET_SDC);
#   swap      at SS in func mode, cells whose worst setup slack is above a falling threshold
#             are swapped round by round; a swapped cell that leaves a path under
#             LEAKAGE_SETUP_FLOOR (ps), a pin over its slew or capacitance limit, or an engine
#             pin over its budget is put back;
#   hold      at FF, a swapped cell on a hold path worse than the start database's worst goes
#             back to its first master;
#   check     at SS, the floor, the limits and the budgets through every swapped cell, or the
#             cell goes back; at FF, a worse hold than the baseline, or a miss, stops the stage.
# A slow check session also writes the mean clock arrival at the registers after the clock's
# source, which the top's budget rule reads for the engine. The swaps are listed in
# RESULTS_DIR/6_1_leakage_swaps.txt (instance, first master, master).

set step $::env(LEAKAGE_STEP)
if {![regexp {^(slow|fast)_(func|shift)$} $step -> corner mode]} {
  utl::error FLW 821 "LEAKAGE_STEP is '$step'; it must be slow_func, slow_shift, fast_func or fast_shift."
}
set action $::env(LEAKAGE_ACTION)
if {$action ni {swap check baseline hold} || ($action eq "swap" && $step ne "slow_func")
    || ($action eq "hold" && $corner ne "fast")} {
  utl::error FLW 834 "LEAKAGE_ACTION is '$action' at $step; only slow_func swaps, and only fast steps put back for hold."
}
set results $::env(RESULTS_DIR)
set swap_file $results/6_1_leakage_swaps.txt
set floor $::env(LEAKAGE_SETUP_FLOOR)
set flops $::env(LEAKAGE_FLOPS)
if {$flops ni {0 1}} {
  utl::error FLW 840 "LEAKAGE_FLOPS is '$flops'; it must be 0 or 1."
}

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

# The database's name of a pin's instance. The timer's names drop the escapes of the
# database's (u_cfg_bridge.cfg_req_index[1]$_DFF_P_ against ...index\[1\]...), so a name that
# the timer gives would not find the swapped cell.
proc leakage_inst_name {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

# Whether a pin's arrivals include a clock's own (the pin is in a clock network)
proc leakage_carries_clock {pin} {
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[string match "*(clock*" [[$paths next] tag]]} {
        $paths finish
        return 1
      }
    }
    $paths finish
  }
  return 0
}

# Cells that may change threshold: standard cells with an output, none of whose outputs
# carries a clock or is on a clock net, on no net of a port, not marked do-not-touch, and no
# clock gate. A combinational cell with a clock net at an input is a clock cell too. Registers
# only where LEAKAGE_FLOPS is 1. A port's load is the level above's: the engine alone sees
# 4 fF on cfg_rsp_data[44], but at the top its slower driver gave the top's long net 334 ps of
# slew at SS against the 320 ps limit.
proc leakage_cells {} {
  sta::find_requireds
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
      continue
    }
    set sequential [$master isSequential]
    if {$sequential && !$::flops} {
      continue
    }
    set outputs 0
    set kept 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set kept 1
      }
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {[$net getSigType] eq "CLOCK"} {
          set kept 1
        }
      } elseif {[$net getSigType] eq "CLOCK" && !$sequential} {
        set kept 1
      }
    }
    if {$outputs == 0 || $kept} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      if {[leakage_carries_clock $pin]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend found $inst
    }
  }
  return $found
}

# Worst slack (ps) of a side (max: setup, min: hold) through a cell: at its outputs, and for a
# register at its data, scan and reset pins too; an untimed cell reads 1e9
proc leakage_slack {inst {side max}} {
  set worst 1e9
  set sequential [[$inst getMaster] isSequential]
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction ne "output"
        && !($sequential && $direction eq "input" && ![get_property $pin is_register_clock])} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The engine's port budgets at the top (where LEAKAGE_BUDGET_SDC is set): the time that the
# top takes at each engine pin, as the acceptance check counts it (an input's arrival after
# the engine's mean register clock, an output's required time before the next one less the
# 40 ps of setup uncertainty), against the -max budget of the mode. The engine's registers are
# not in the top's session, so their mean clock is the arrival at the engine's clock pin plus
# the engine's own mean from its clock port, written by the engine's step. The session reads
# the time at the engine's pin, not at the gate behind it, so the margin leaves out the wire
# inside the engine; LEAKAGE_BUDGET_GUARD (ps) stands for it.
set budget_pins {}
set budget_pin_objects [dict create]
set budget_start [dict create]
if {[info exists ::env(LEAKAGE_BUDGET_SDC)] && $::env(LEAKAGE_BUDGET_SDC) ne ""} {
  set budget_guard $::env(LEAKAGE_BUDGET_GUARD)
  set clock_section [dict get {func core_clk shift shift_clk} $mode]
  set budgets {}
  set section ""
  # The level's make target names the budget SDC among the stage's inputs.
  set budget_sdc $::env(LEAKAGE_BUDGET_SDC)
  set stream [open $budget_sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {get_clocks -quiet (\w+)\]} $line -> section]} {
      continue
    }
    if {![regexp {set_(input|output)_delay} $line]} {
      continue
    }
    if {![regexp {^\s*set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) \[get_ports \{([^{}]+)\}\]\s*$} \
          $line -> direction side value patterns]} {
      utl::error FLW 841 "$budget_sdc: budget not understood: [string trim $line]"
    }
    if {$section eq $clock_section && $side eq "max"} {
      lappend budgets $direction [regexp -all -inline {\S+} $patterns] $value
    }
  }
  close $stream
  if {[llength $budgets] == 0} {
    utl::error FLW 842 "$budget_sdc has no -max budget of $clock_section."
  }
  set register_file $::env(LEAKAGE_ENGINE_RESULTS)/6_1_leakage_register_clock_$mode.txt
  if {![file exists $register_file]} {
    utl::error FLW 843 "$register_file is missing; the engine's step writes it."
  }
  set stream [open $register_file]
  set engine_register_clock [string trim [read $stream]]
  close $stream

  # Engine pins with a budget: {pin direction budget engine}, and each engine's clock pin
  sta::find_requireds
  set engine_clock_pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set engine [$inst getName]
    foreach pin [get_pins -quiet -of_objects [get_cells $engine]] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        continue
      }
      if {[get_property $pin is_register_clock] || [leakage_carries_clock $pin]} {
        dict set engine_clock_pins $engine $pin
        continue
      }
      set found {}
      foreach {budget_direction patterns value} $budgets {
        if {$budget_direction ne $direction} {
          continue
        }
        foreach pattern $patterns {
          # A budget's pattern has '*' as its only wildcard, so brackets match themselves.
          if {[string match [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern] [get_name $pin]]} {
            lappend found $value
            break
          }
        }
      }
      if {[llength $found] > 1} {
        utl::error FLW 844 "[get_full_name $pin] matches [llength $found] $mode budgets, one expected."
      }
      if {[llength $found] == 1} {
        lappend budget_pins [list $pin $direction [lindex $found 0] $engine]
        dict set budget_pin_objects [get_full_name $pin] $pin
      }
    }
  }
  if {[llength $budget_pins] == 0 || [dict size $engine_clock_pins] == 0} {
    utl::error FLW 845 "No engine pin with a $mode budget, or no engine clock pin, in the top."
  }
}

# The latest data arrival or the earliest required time (ps) at a pin of any clock, from the
# launching clock's edge, with the pins of the latest arrival's path, as {time pins}; {} where
# no path is timed through the pin
proc leakage_data_path {pin kind} {
  set best ""
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock*" [$path tag]]
            || ![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock edge]} {
          continue
        }
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "" || $clock_object eq "NULL"} {
          continue
        }
        set zero [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set time [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
        if {abs($time) >= 1e-6} {
          continue
        }
        set time [expr {($time - $zero) * 1e12}]
        if {$best eq "" || ($kind eq "arrival" ? $time > $best : $time < $best)} {
          set best $time
          set found [expr {$kind eq "arrival" ? [$path pins] : {}}]
        }
      }
      $paths finish
    }
  }
  return [expr {$best eq "" ? {} : [list $best $found]}]
}

# Mean of the earliest and latest clock arrival (ps) at a pin, and the clock's period (ps)
proc leakage_clock_mean {pin} {
  set arrivals {}
  set period ""
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
          set clock_object [sta::find_clock $clock]
          lappend arrivals [expr {([$path arrival] - [$clock_object time rise]) * 1e12}]
          set period [expr {[$clock_object period] * 1e12}]
        }
      }
      $paths finish
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 846 "[get_full_name $pin] has no clock arrival."
  }
  return [list [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}] $period]
}

# Margin (ps) of every timed engine pin to its budget, as a dict by the pin's full name
proc leakage_budget_margins {} {
  sta::find_requireds
  set means [dict create]
  dict for {engine pin} $::engine_clock_pins {
    lassign [leakage_clock_mean $pin] mean period
    dict set means $engine [list [expr {$mean + $::engine_register_clock}] $period]
  }
  set margins [dict create]
  foreach entry $::budget_pins {
    lassign $entry pin direction budget engine
    if {[get_property $pin slack_max] eq "INF"} {
      continue
    }
    lassign [dict get $means $engine] mean period
    if {$direction eq "input"} {
      set time [lindex [leakage_data_path $pin arrival] 0]
      if {$time eq ""} {
        continue
      }
      set value [expr {$time - $mean}]
    } else {
      set time [lindex [leakage_data_path $pin required] 0]
      if {$time eq ""} {
        continue
      }
      set value [expr {$mean + $period - 40.0 - $time}]
    }
    dict set margins [get_full_name $pin] [expr {$budget - $value}]
  }
  return $margins
}

proc leakage_budget_file {} {
  return $::results/6_1_leakage_budget_$::mode.txt
}

# Swapped cells (in the dict swapped) on the worst path through each engine pin that is
# under its budget less the guard, and under its margin at the start
proc leakage_budget_cells {swapped} {
  if {[llength $::budget_pins] == 0} {
    return {}
  }
  set cells [dict create]
  set pins 0
  dict for {name margin} [leakage_budget_margins] {
    set start [expr {[dict exists $::budget_start $name] ? [dict get $::budget_start $name] : $::budget_guard}]
    if {$margin >= min($::budget_guard, $start) - 0.05} {
      continue
    }
    incr pins
    # An output's required time comes from the worst path through it. An input's time is its
    # latest arrival of any clock's, which can come from a path that no check constrains (a
    # crossing between asynchronous clocks), so it is the path of that arrival.
    set pin [dict get $::budget_pin_objects $name]
    set path_pins {}
    if {[get_property $pin direction] eq "input"} {
      set path_pins [lindex [leakage_data_path $pin arrival] 1]
    }
    foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        lappend path_pins [get_property $point pin]
      }
    }
    foreach path_pin $path_pins {
      if {[get_property $path_pin is_port]} {
        continue
      }
      set cell [leakage_inst_name $path_pin]
      if {[dict exists $swapped $cell]} {
        dict set cells $cell 1
      }
    }
  }
  if {$pins > 0} {
    utl::info FLW 847 "Leakage step $::step: [dict size $cells] swapped cells on the worst paths of $pins engine pins under budget."
  }
  return [dict keys $cells]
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
    # The report's names are the timer's, whose brackets a pattern would read as a class.
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      set pin [sta::find_pin [string map {"\\" ""} $name]]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 857 "The limit report names $name, which is no pin."
    }
    dict set cells [leakage_inst_name $pin] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_port]} {
          dict set cells [leakage_inst_name $other] 1
        }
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

# The start database's budget margins, written by the slow baseline session of the mode
if {[llength $budget_pins] > 0 && $action ne "baseline"} {
  if {![file exists [leakage_budget_file]]} {
    utl::error FLW 848 "[leakage_budget_file] is missing; the baseline session must run first."
  }
  set stream [open [leakage_budget_file]]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      utl::error FLW 849 "[leakage_budget_file]: cannot read '$line'."
    }
    dict set budget_start [lindex $fields 0] [lindex $fields 1]
  }
  close $stream
}

# Cells to put back at SS: swapped cells (dict: name to first master) that leave a path under
# the floor, an engine pin over its budget, or sit on a net with a pin over its limit
proc leakage_slow_misses {swapped} {
  set back {}
  dict for {name master} $swapped {
    if {[leakage_slack [[ord::get_db_block] findInst $name]] < $::floor} {
      lappend back $name
    }
  }
  foreach name [concat [leakage_limit_cells] [leakage_budget_cells $swapped]] {
    if {[dict exists $swapped $name] && $name ni $back} {
      lappend back $name
    }
  }
  return $back
}

# Swapped cells, as a dict of name to first master, from a dict of every cell's first master
proc leakage_swapped {first} {
  set swapped [dict create]
  dict for {name master} $first {
    if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
      dict set swapped $name $master
    }
  }
  return $swapped
}

# Puts back what a finder (a command that takes the dict of swapped cells) names, pass after
# pass, until it names none; the count of cells put back
proc leakage_put_back {first finder} {
  set returned 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set back [{*}$finder [leakage_swapped $first]]
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      leakage_swap [[ord::get_db_block] findInst $name] [dict get $first $name]
      incr returned
    }
  }
  return $returned
}

# Swapped cells on a hold path worse than the start database's worst
proc leakage_hold_misses {swapped} {
  set back {}
  dict for {name master} $swapped {
    if {[leakage_slack [[ord::get_db_block] findInst $name] min] < $::hold_start - 0.05} {
      lappend back $name
    }
  }
  return $back
}

if {$action eq "swap"} {
  # Rounds from the most slack down. A round swaps every cell above its threshold, then puts
  # back each cell of the round that misses, until none does.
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
  utl::info FLW 826 "Leakage step $step: [llength $cells] cells may change threshold (registers: $flops); floor $floor ps; $limit_misses slew or capacitance misses before."
  foreach threshold $::env(LEAKAGE_THRESHOLDS) {
    set round [dict create]
    foreach inst $cells {
      set slower [leakage_slower [[$inst getMaster] getName]]
      if {$slower ne "" && [leakage_slack $inst] >= $threshold} {
        dict set round [$inst getName] [[$inst getMaster] getName]
        leakage_swap $inst $slower
      }
    }
    set swapped [dict size $round]
    set returned 0
    for {set pass 1} {$pass <= 20 && [dict size $round] > 0} {incr pass} {
      set back [leakage_slow_misses $round]
      if {[llength $back] == 0} {
        break
      }
      # Cells of one path share its slack, so putting all of them back would never let any
      # stay. The first passes put back half of them, in name order.
      if {$pass <= 6 && [llength $back] > 1} {
        set back [lrange [lsort $back] 0 [expr {([llength $back] + 1) / 2 - 1}]]
      }
      foreach name $back {
        leakage_swap [$block findInst $name] [dict get $round $name]
        dict unset round $name
        incr returned
      }
    }
    utl::info FLW 827 [format "Leakage step %s: threshold %s ps, %d cells swapped, %d put back; setup %.1f ps." \
      $step $threshold $swapped $returned [worst_slack -max]]
  }

  # A cell of an earlier round that the later ones left to miss goes back too.
  utl::info FLW 833 "Leakage step $step: [leakage_put_back $first leakage_slow_misses] cells of earlier rounds put back."

  # Paths that stop further swaps: the most critical ones that still hold a faster cell
  set stopping 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$floor + 40}]] {
    set faster 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [leakage_inst_name $pin]]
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
} elseif {$action eq "baseline"} {
  if {$corner eq "fast"} {
    set hold [worst_slack -min]
    set stream [open $results/6_1_leakage_hold_$mode.txt w]
    puts $stream $hold
    close $stream
    utl::info FLW 836 [format "Leakage step %s: hold at the start %.1f ps." $step $hold]
  } elseif {[llength $budget_pins] > 0} {
    set margins [leakage_budget_margins]
    set stream [open [leakage_budget_file] w]
    set worst ""
    foreach name [lsort [dict keys $margins]] {
      set margin [dict get $margins $name]
      puts $stream [format "%s %.2f" $name $margin]
      if {$worst eq "" || $margin < [dict get $margins $worst]} {
        set worst $name
      }
    }
    close $stream
    utl::info FLW 850 [format "Leakage step %s: %d engine pins timed against their budgets; least margin %.1f ps at %s." \
      $step [dict size $margins] [dict get $margins $worst] $worst]
  }
} elseif {$corner eq "slow"} {
  set first [leakage_read_swaps $swap_file]
  set limit_misses [leakage_limit_count]
  if {$limit_misses > 0} {
    utl::warn FLW 830 "$limit_misses slew or capacitance misses at SS in $mode mode."
  }
  set returned [leakage_put_back $first leakage_slow_misses]
  set count [leakage_write_swaps $swap_file $first]
  utl::info FLW 831 "Leakage step $step: $returned cells put back; $count cells on a slower threshold keep $floor ps of setup in $mode mode."
  leakage_write_db $results/6_1_fill.odb
  if {[llength $budget_pins] > 0} {
    set margins [leakage_budget_margins]
    if {[dict size $margins] == 0} {
      utl::error FLW 856 "No engine pin is timed against its budget at $step."
    }
    set worst [lindex [lsort -real -stride 2 -index 1 $margins] 1]
    utl::info FLW 851 [format "Leakage step %s: least margin to the engine budgets %.1f ps." $step $worst]
  }
}

# Mean clock arrival at the registers after the clock's source, which the level above reads for
# its budget rule; written by the level below only (no LEAKAGE_BUDGET_SDC), once its slow
# checks have put back what they put back
if {$corner eq "slow" && $action eq "check" && ![info exists ::env(LEAKAGE_BUDGET_SDC)]} {
  set clock [lindex [all_clocks] 0]
  foreach candidate [all_clocks] {
    if {[get_name $candidate] in {core_clk shift_clk}} {
      set clock $candidate
    }
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    utl::error FLW 852 "Clock [get_name $clock] has [llength $sources] sources, one expected."
  }
  set source_mean [lindex [leakage_clock_mean [lindex $sources 0]] 0]
  set total 0.0
  set registers 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set total [expr {$total + [lindex [leakage_clock_mean $pin] 0]}]
    incr registers
  }
  if {$registers == 0} {
    utl::error FLW 853 "No register on clock [get_name $clock]."
  }
  set register_clock [expr {$total / $registers - $source_mean}]
  set stream [open $results/6_1_leakage_register_clock_$mode.txt w]
  puts $stream [format "%.2f" $register_clock]
  close $stream
  utl::info FLW 854 [format "Leakage step %s: %d registers of %s, mean clock arrival %.1f ps after its source." \
    $step $registers [get_name $clock] $register_clock]
}
if {$corner eq "fast" && $action in {hold check}} {
  # A slower data cell only adds hold, and a slower register both adds clock-to-output delay
  # and changes its hold time, so hold is held to the start database's, where that was
  # already short.
  set baseline_file $results/6_1_leakage_hold_$mode.txt
  if {![file exists $baseline_file]} {
    utl::error FLW 837 "$baseline_file is missing; the baseline session must run first."
  }
  set stream [open $baseline_file]
  set start [string trim [read $stream]]
  close $stream
  set hold_start $start
  if {$action eq "hold"} {
    set first [leakage_read_swaps $swap_file]
    set returned [leakage_put_back $first leakage_hold_misses]
    set count [leakage_write_swaps $swap_file $first]
    utl::info FLW 855 [format "Leakage step %s: %d cells put back for hold under %.1f ps; %d cells on a slower threshold." \
      $step $returned $start $count]
    leakage_write_db $results/6_1_fill.odb
  } else {
    set hold [worst_slack -min]
    if {($hold < 0 && $start >= 0) || $hold < $start - 0.5} {
      utl::error FLW 832 [format "Hold at FF in %s mode is %.1f ps after the leakage swaps (%.1f ps at the start)." \
        $mode $hold $start]
    }
    utl::info FLW 838 [format "Leakage step %s: hold %.1f ps after the swaps, %.1f ps at the start." $step $hold $start]
  }
}

leakage_timing "end"
leakage_shares "end"
