# Clock arrivals and boundary windows of the top's registers that face the engines

# Arrival of the rising clock edge at a pin, midway between early and late, in ps
proc htree_arrival {name scene} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  return [clock_arrival $name $scene]
}

# The same as the timer last left it, for many pins after one update
proc clock_arrival {name scene} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if {![dict exists $times core_clk $scene]} {
    utl::error FLW 926 "No arrival of core_clk at $name in scene $scene: $times"
  }
  return [sta::time_sta_ui [dict get $times core_clk $scene]]
}

proc read_port_clocks {path} {
  set stream [open $path]
  set found [dict create]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4} {
      utl::error FLW 996 "$path: line not understood: $line"
    }
    lassign $line port earliest latest count
    dict set found $port [list $earliest $latest]
  }
  close $stream
  if {![dict size $found]} {
    utl::error FLW 997 "$path lists no port."
  }
  return $found
}

# Register instance of a pin, or "" for a port, a clock gate or an engine
proc boundary_register {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "rsp_engine"} {
    return ""
  }
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Windows of arrival, {register clock pin {scene {low high}}}, from every engine port
proc boundary_windows {engines port_clocks rooms} {
  set windows [dict create]
  foreach engine $engines {
    set name [$engine getName]
    foreach scene {slow fast} {
      set pin_arrival($scene) [htree_arrival $name/clk $scene]
    }
    dict for {port times} [dict get $port_clocks slow] {
      set pin [sta::find_pin $name/$port]
      if {$pin eq "NULL"} {
        utl::error FLW 998 "The engine's view lists $port, which $name lacks."
      }
      set captured [expr {[get_property $pin direction] eq "output"}]
      if {$captured} {
        set others [get_fanout -from $pin -endpoints_only -flat]
      } else {
        set others [get_fanin -to $pin -startpoints_only -flat]
      }
      foreach other $others {
        set clock_pin [boundary_register $other]
        if {$clock_pin eq ""} {
          continue
        }
        set key [get_full_name $clock_pin]
        foreach scene {slow fast} {
          lassign [dict get $port_clocks $scene $port] earliest latest
          lassign [dict get $rooms $scene] setup hold
          set first [expr {$pin_arrival($scene) + $earliest}]
          set last [expr {$pin_arrival($scene) + $latest}]
          if {$captured} {
            set low [expr {$last - $setup}]
            set high [expr {$first + $hold}]
          } else {
            set low [expr {$last - $hold}]
            set high [expr {$first + $setup}]
          }
          if {[dict exists $windows $key $scene]} {
            lassign [dict get $windows $key $scene] old_low old_high
            set low [expr {max($low, $old_low)}]
            set high [expr {min($high, $old_high)}]
          }
          dict set windows $key $scene [list $low $high]
        }
      }
    }
  }
  return $windows
}

# Least distance of a register's arrivals inside its window at either corner
proc boundary_margin {window arrivals} {
  set margin Inf
  foreach scene {slow fast} {
    lassign [dict get $window $scene] low high
    set arrival [dict get $arrivals $scene]
    set margin [expr {min($margin, $arrival - $low, $high - $arrival)}]
  }
  return $margin
}

proc register_class {pin} {
  return [regsub -all {\\?\[[0-9]+\\?\]} [file dirname $pin] {[]}]
}

proc boundary_report {title windows} {
  set classes [dict create]
  dict for {pin margin} [pin_margins [dict keys $windows] $windows] {
    set class [register_class $pin]
    if {![dict exists $classes $class] || $margin < [lindex [dict get $classes $class] 0]} {
      dict set classes $class [list $margin $pin]
    }
    dict lappend counts $class $pin
  }
  set report [open $::env(REPORTS_DIR)/htree.rpt a]
  puts $report "$title, least margin inside the boundary windows at either corner"
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] margin pin
    puts $report [format "  %-48s %4d registers, %6.1f ps at %s" $class \
      [llength [dict get $counts $class]] $margin $pin]
  }
  close $report
}

proc group_margin {members windows} {
  set margins [pin_margins [lmap member $members {lindex $member 0}] $windows]
  return [tcl::mathfunc::min {*}[dict values $margins]]
}

# Clock cells above the boundary registers: the cell that drives a register's clock pin, the
# one above that, and the top's own branch of the H-tree below its tap (legs, strip roots and
# the pads on them), each with every boundary register below it at any depth. The walk stops
# at the top's tap, since the cells from there up set the tap arrivals.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^htree_(root|trunk|split|column|tap)} [$inst getName]]} {
    return ""
  }
  return $inst
}

proc boundary_clock_cells {windows} {
  set below [dict create]
  set near [dict create]
  dict for {pin window} $windows {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $pin]]]
    set driver [clock_driver [$inst findITerm [lindex [split $pin /] end]]]
    for {set level 0} {$driver ne ""} {incr level} {
      dict lappend below [$driver getName] $pin
      if {$level < 2 || [string match htree_* [$driver getName]]} {
        dict set near [$driver getName] 1
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set driver [clock_driver [$driver findITerm $input]]
    }
  }
  return [dict filter $below script {name pins} {dict exists $near $name}]
}

# The same cell at the other thresholds: ASAP7 names end in _L, _R or _SL
proc threshold_twins {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem own]} {
    return {}
  }
  set twins {}
  foreach other {SL L R} {
    set twin [[ord::get_db] findMaster $stem$other]
    if {$other ne $own && $twin ne "NULL" && [$twin getWidth] == [$master getWidth] &&
        [$twin getHeight] == [$master getHeight]} {
      lappend twins $twin
    }
  }
  return $twins
}

# Hold at the registers' inputs and setup from their outputs, the worst of both corners
proc register_slacks {pins} {
  set hold Inf
  set setup Inf
  foreach pin $pins {
    set cell [get_cells -of_objects [sta::find_pin $pin]]
    foreach other [get_pins -of_objects $cell] {
      set direction [get_property $other direction]
      if {$direction eq "input" && ![get_property $other is_register_clock]} {
        set slack [get_property $other slack_min]
        if {$slack ne "" && $slack ne "INF"} {
          set hold [expr {min($hold, $slack)}]
        }
      } elseif {$direction eq "output"} {
        set slack [get_property $other slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          set setup [expr {min($setup, $slack)}]
        }
      }
    }
  }
  return [list $hold $setup]
}

# A swap leaves the estimated parasitics of the cell's nets invalid, so that they would be
# timed without wire, so at the tree stage (::boundary_estimated placement) they are estimated
# again, an H-tree net at the H-tree's rate and any other at the tree builder's, as
# clock_parasitics does. Parasitics read from a file stay as read.
proc boundary_swap {inst master} {
  $inst swapMaster $master
  if {![info exists ::boundary_estimated] || $::boundary_estimated eq ""} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
      utl::error FLW 986 "Net [$net getName] of [$inst getName] not found by the timer."
    }
    set htree [expr {$::boundary_estimated eq "placement" && [$net getNonDefaultRule] ne "NULL"}]
    if {$htree} {
      set_wire_rc -clock -resistance $::env(RSP_HTREE_WIRE_RES) -capacitance $::env(RSP_HTREE_WIRE_CAP)
    }
    est::estimate_parasitic_net $found
    if {$htree} {
      set_wire_rc -clock -resistance $::env(RSP_CLOCK_WIRE_RES) -capacitance $::env(RSP_CLOCK_WIRE_CAP)
    }
  }
}

# The top's 50 latest registers at SS, by clock pin name. A swap only delays or speeds up the
# registers below the cell, so the latest register after it is among these or the cell's own.
proc latest_registers {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set ranked [lsort -real -decreasing -index 1 [lmap {pin corners} $latencies {
    list [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]}]]
  return [lmap entry [lrange $ranked 0 49] {lindex $entry 0}]
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin slow}]]
}

# Margins of many registers after one timing update
proc pin_margins {pins windows} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set margins [dict create]
  foreach pin $pins {
    set arrivals [dict create slow [clock_arrival $pin slow] fast [clock_arrival $pin fast]]
    dict set margins $pin [boundary_margin [dict get $windows $pin] $arrivals]
  }
  return $margins
}

# Threshold swaps of the clock cells above boundary registers, worst groups first. A cell of
# another threshold has the same outline, pins and metal, and an SLVT cell taken to RVT adds
# about three times as much delay at SS as at FF, which the engines' registers need: they run
# later than the top's at SS and earlier at FF. A swap stays where the least margin of the
# registers below the cell grows by a tenth of a ps or more, no pin goes over its slew limit,
# the top's latest register stays within insertion_limit ps at SS (or no later than it was)
# and, with floors given, neither their hold nor their setup falls under its floor or below
# where it stood. Returns the swaps as {cell master_before master_after margin_before
# margin_after}.
proc boundary_swaps {windows margin_limit insertion_limit {hold_floor -Inf} {setup_floor -Inf}} {
  set block [ord::get_db_block]
  set below [boundary_clock_cells $windows]
  set watched [latest_registers]
  set swaps {}
  # A swap above moves the cells below it, so the pass runs again while it still swaps.
  for {set pass 0} {$pass < 3} {incr pass} {
    set margins [pin_margins [dict keys $windows] $windows]
    # Worst margin first, and of equal margins the cell with more registers below it, so that a
    # branch moves before its leaves
    set order [lsort -real -index 1 [lsort -integer -decreasing -index 2 [lmap {name pins} $below {
      list $name [tcl::mathfunc::min {*}[lmap pin $pins {dict get $margins $pin}]] [llength $pins]}]]]
    set swapped [llength $swaps]
    foreach entry $order {
      lassign $entry name
      set pins [dict get $below $name]
      set before [tcl::mathfunc::min {*}[lmap pin $pins {dict get $margins $pin}]]
      if {$before >= $margin_limit} {
        continue
      }
      set inst [$block findInst $name]
      set own [$inst getMaster]
      sta::worst_slack_cmd max
      set latest [latest_arrival [concat $watched $pins]]
      set slews [sta::max_slew_violation_count]
      set slacks {}
      set best $own
      set best_margin $before
      set best_margins {}
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach twin [threshold_twins $own] {
        boundary_swap $inst $twin
        set trial [pin_margins $pins $windows]
        set margin [tcl::mathfunc::min {*}[dict values $trial]]
        if {$margin <= $best_margin + 0.1 || [latest_arrival [concat $watched $pins]] > max($latest, $insertion_limit) ||
            [sta::max_slew_violation_count] > $slews} {
          continue
        }
        # Slacks need required times of the whole cone, so they are read only for a swap that
        # the margins would take.
        if {$hold_floor > -Inf || $setup_floor > -Inf} {
          if {![llength $slacks]} {
            boundary_swap $inst $own
            set slacks [register_slacks $pins]
            boundary_swap $inst $twin
          }
          lassign $slacks hold setup
          lassign [register_slacks $pins] new_hold new_setup
          if {$new_hold < min($hold, $hold_floor) || $new_setup < min($setup, $setup_floor)} {
            continue
          }
        }
        set best $twin
        set best_margin $margin
        set best_margins $trial
      }
      boundary_swap $inst $best
      $inst setDoNotTouch $held
      if {$best ne $own} {
        set margins [dict merge $margins $best_margins]
        lappend swaps [list $name [$own getName] [$best getName] $before $best_margin]
        utl::info FLW 987 [format "Boundary swap of %s from %s to %s, margin %.1f to %.1f ps." {*}[lindex $swaps end]]
      }
    }
    if {[llength $swaps] == $swapped} {
      break
    }
  }
  return $swaps
}
