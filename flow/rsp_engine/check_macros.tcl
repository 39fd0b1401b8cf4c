# Macro legality

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::warn FLW 931 "$name is not placed and fixed."
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 932 "$name lies outside the core."
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    utl::warn FLW 933 "$name is off the manufacturing grid."
    incr faults
  }
  set orient [$inst getOrient]
  set symmetry {R0}
  set master [$inst getMaster]
  if {[$master getSymmetryX]} {
    lappend symmetry MX
  }
  if {[$master getSymmetryY]} {
    lappend symmetry MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend symmetry R180
  }
  if {$orient ni $symmetry} {
    utl::warn FLW 934 "$name has orientation $orient, which its LEF does not allow."
    incr faults
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      utl::warn FLW 935 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]."
      incr faults
    }
  }
}

if {$faults > 0} {
  utl::error FLW 936 "$faults macro placement faults."
}
utl::info FLW 937 "[llength $macros] macros placed legally."
