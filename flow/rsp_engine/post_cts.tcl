# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf nets of the tree below a net: those that reach register clock pins, found
# through the tree's buffers only, so gated branches are left out
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAMs onto the register tree. The SRAM block stands apart from the logic, and its
# clock pins meet in two places (the shared pin gap and the block's east side), 25 to
# 45 um from the nearest leaf buffer. Hung on a leaf net, they would be clocked that
# wire's delay after the registers that write them, which hold repair then pays for
# at every SRAM input. Each SRAM gets a buffer of its own beside its clock pin, and
# each group of them one driver at its centre. The group's driver hangs on the net
# above the nearest leaf buffer, or higher up that branch, whichever brings the
# group nearest ENGINE_SRAM_CLOCK_LEAD ps ahead of the registers' mean arrival at
# SS. Without the group's driver (run rsp_engine 09), all six SRAM buffers hung on one
# branch net that was routed over 180 um with 4.3 kohm; its far buffers then saw an
# edge 70 ps late at FF, which the estimate had put at 5 ps, and the ECO needed 4,206
# hold buffers at the SRAM inputs. The lead covers the SRAMs' 50 ps hold time.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc sram_clock_arrival {inst} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set joined 0
  foreach key [dict keys $groups] {
    lassign [dict get $groups $key] group_x group_y members
    if {abs($group_x - $pin_x) < round(15 * $dbu) && abs($group_y - $pin_y) < round(15 * $dbu)} {
      dict set groups $key [list $group_x $group_y [concat $members [list $inst]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    dict set groups [dict size $groups] [list $pin_x $pin_y [list $inst]]
  }
}

set sram_root [lindex $::sram_clock_pins 0 1]
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set count 0
foreach key [dict keys $groups] {
  lassign [dict get $groups $key] group_x group_y members
  set centre_x 0
  set centre_y 0
  foreach inst $members {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    incr centre_x $x
    incr centre_y $y
  }
  set centre_x [expr {$centre_x / [llength $members]}]
  set centre_y [expr {$centre_y / [llength $members]}]

  set nearest ""
  set best 0
  foreach net [clock_leaves $sram_root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 982 "No leaf of the clock tree found for the SRAMs at [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]."
  }

  # Nets up the branch from the nearest leaf, through tree buffers only
  set feeds {}
  set net $nearest
  for {set level 0} {$level < 3} {incr level} {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend feeds $net
      break
    }
    lappend feeds $net
  }

  set buffers {}
  foreach inst $members {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
    $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] / 2}] [expr {$pin_y - [$sram_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lappend buffers $buffer
    incr count
  }

  set driver [odb::dbInst_create $block $sram_buffer clkbuf_sram_group_$key]
  set driver_x 0
  set driver_y 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    incr driver_x $x
    incr driver_y $y
  }
  $driver setLocation [expr {$driver_x / [llength $buffers]}] [expr {$driver_y / [llength $buffers]}]
  $driver setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block clknet_sram_group_$key]
  $group_net setSigType CLOCK
  [$driver findITerm Y] connect $group_net
  foreach buffer $buffers {
    [$buffer findITerm A] connect $group_net
  }

  set lead $::env(ENGINE_SRAM_CLOCK_LEAD)
  set chosen ""
  foreach feed $feeds {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set late [expr {[tcl::mathop::+ {*}[lmap inst $members {sram_clock_arrival $inst}]] / [llength $members] - $mean}]
    utl::info FLW 986 [format "SRAMs at %.1f %.1f on %s: %.1f ps after the registers' mean at SS." \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [$feed getName] $late]
    if {$chosen eq "" || abs($late + $lead) < abs($chosen_late + $lead)} {
      set chosen $feed
      set chosen_late $late
    }
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $chosen
  utl::info FLW 983 [format "%d SRAM clock pins on buffers of their own, fed from %s, %.1f ps from the registers' mean at SS." \
    [llength $members] [$chosen getName] $chosen_late]
}
global_connect
estimate_parasitics -placement

# Root padding. The engine's tree is short against the top's own tree, so
# buffers go between the clock pin and the root of the tree until the registers'
# mean arrival at the slow corner reaches the target. Every sink gets the same
# delay, so the skew is unchanged.
set target 280.0
set clock_term [$block findBTerm clk]
set pad_x [expr {double([lindex [$clock_term getFirstPinLocation] 1]) / $dbu}]
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 1.0}]
set arrival [mean_clock_arrival core_clk slow]
utl::info FLW 984 [format "Mean register clock arrival at SS before padding: %.1f ps." $arrival]
# A pad goes in while it brings the mean nearer to the target, judged by the delay of
# the pad before it (24 ps at first).
set step 24.0
for {set count 0} {$count < 16 && $arrival + $step / 2 < $target} {incr count} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$clock_term getNet] getName] \
    -location [list $pad_x [expr {$pad_y - 0.54 * $count}]] -buffer_name clock_pad_$count
  estimate_parasitics -placement
  set before $arrival
  set arrival [mean_clock_arrival core_clk slow]
  set step [expr {$arrival - $before}]
}
utl::info FLW 985 [format "Mean register clock arrival at SS after %d pad buffers: %.1f ps." $count $arrival]

# Constraints again, now that port budgets can count from the registers' mean
# arrival
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair on the built tree, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose

set ::env(ENGINE_REPORT_STAGE) cts
source $::env(ENGINE_FLOW)/report.tcl
