# Supply connections

set block [ord::get_db_block]

# Every supply pin on a net of its kind
set faults 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 942 "$faults supply pins unconnected."
}

# Grid reach. Before placement only the taps and macros stand anywhere.
foreach net {VDD VSS} {
  if {$unplaced > 0} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}
