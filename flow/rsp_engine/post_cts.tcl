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

# SRAMs onto the register tree. Each SRAM clock pin joins the leaf net whose
# driver stands nearest to it, so it is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach net [clock_leaves $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 982 "No leaf of the clock tree found for [$inst getName]."
  }
  $pin connect $nearest
  utl::info FLW 983 [format "%s clock on %s, %.1f um from its driver." \
    [$inst getName] [$nearest getName] [expr {double($best) / $dbu}]]
}
estimate_parasitics -placement

# Root padding. The engine's tree is short against the top's own tree, so
# buffers go between the clock pin and the root of the tree until the registers'
# mean arrival at the slow corner reaches the target. Every sink gets the same
# delay, so the skew is unchanged.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set target 280.0
set clock_term [$block findBTerm clk]
set pad_x [expr {double([lindex [$clock_term getFirstPinLocation] 1]) / $dbu}]
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 1.0}]
set arrival [mean_clock_arrival core_clk slow]
utl::info FLW 984 [format "Mean register clock arrival at SS before padding: %.1f ps." $arrival]
for {set count 0} {$count < 16 && $arrival < $target} {incr count} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$clock_term getNet] getName] \
    -location [list $pad_x [expr {$pad_y - 0.54 * $count}]] -buffer_name clock_pad_$count
  estimate_parasitics -placement
  set arrival [mean_clock_arrival core_clk slow]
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
