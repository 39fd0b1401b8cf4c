# Boundary padding of the top's registers that face the engines

set port_clocks [dict create slow [read_port_clocks $::env(RSP_ENGINE_CLOCKS_SLOW)] \
  fast [read_port_clocks $::env(RSP_ENGINE_CLOCKS_FAST)]]
set rooms [dict create slow $::env(RSP_BOUNDARY_ROOM_SLOW) fast $::env(RSP_BOUNDARY_ROOM_FAST)]
set windows [boundary_windows $::htree_engines $port_clocks $rooms]
boundary_report "Before boundary padding" $windows

# Registers too early for their windows, grouped by the leaf net that clocks them and by
# their register group
set groups [dict create]
sta::worst_slack_cmd max
dict for {pin window} $windows {
  set arrivals [dict create slow [clock_arrival $pin slow] fast [clock_arrival $pin fast]]
  if {[boundary_margin $window $arrivals] >= $::env(RSP_BOUNDARY_MARGIN)} {
    continue
  }
  set early 0
  foreach scene {slow fast} {
    lassign [dict get $window $scene] low high
    set arrival [dict get $arrivals $scene]
    if {$arrival - $low < $::env(RSP_BOUNDARY_MARGIN) && $arrival - $low < $high - $arrival} {
      set early 1
    }
  }
  if {!$early} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $pin]]]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set class [register_class $pin]
  dict lappend groups "[[$iterm getNet] getName] $class" [list $pin $iterm]
}

# A round puts one more pad ahead of every open group, at the centre of its registers, and
# the pad stays only where the group's least margin grows. A group that the pad buffer
# overshoots tries the shorter pad once.
set masters [lmap name $::env(RSP_BOUNDARY_PADS) {[ord::get_db] findMaster $name}]
set open [dict map {key members} $groups {expr 0}]
set pad_count 0
set removed 0
set padded [dict create]
for {set round 0} {$round < 5 && [dict size $open]} {incr round} {
  set added {}
  dict for {key choice} $open {
    set pad_master [lindex $masters $choice]
    set members [dict get $groups $key]
    set before [group_margin $members $windows]
    set xs [lmap member $members {lindex [[lindex $member 1] getAvgXY] 1}]
    set ys [lmap member $members {lindex [[lindex $member 1] getAvgXY] 2}]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu - 0.54 * $round}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    set net [[lindex $members 0 1] getNet]
    set name htree_boundary_pad_$pad_count
    set pad_net [htree_buffer $name $pad_master $x $y $net]
    foreach member $members {
      [lindex $member 1] disconnect
      [lindex $member 1] connect $pad_net
    }
    lappend added [list $key $choice $before $net [$block findInst $name] $pad_net]
    incr pad_count
  }
  clock_parasitics
  set open [dict create]
  set undone 0
  foreach entry $added {
    lassign $entry key choice before net pad pad_net
    set members [dict get $groups $key]
    set after [group_margin $members $windows]
    if {$after <= $before} {
      foreach member $members {
        [lindex $member 1] disconnect
        [lindex $member 1] connect $net
      }
      set ::htree_cells [lsearch -all -inline -not -exact $::htree_cells $pad]
      set ::htree_nets [lsearch -all -inline -not -exact $::htree_nets $pad_net]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      incr removed
      incr undone
      if {$choice + 1 < [llength $masters]} {
        dict set open $key [expr {$choice + 1}]
      }
      continue
    }
    $pad setDoNotTouch 1
    dict incr padded $key
    if {$after < $::env(RSP_BOUNDARY_MARGIN)} {
      dict set open $key $choice
    }
  }
  if {$undone} {
    clock_parasitics
  }
}
set registers 0
dict for {key count} $padded {
  incr registers [llength [dict get $groups $key]]
}
utl::info FLW 999 [format "%d boundary pad buffers ahead of %d registers in %d groups; %d more were tried and taken out." \
  [expr {$pad_count - $removed}] $registers [dict size $padded] $removed]

# Threshold swaps of the clock cells above the registers still short of their margin, with no
# slack floors, since timing repair follows
set ::boundary_estimated placement
set swaps [boundary_swaps $windows $::env(RSP_BOUNDARY_MARGIN) $::env(RSP_BOUNDARY_INSERTION)]
utl::info FLW 984 "[llength $swaps] clock cells above boundary registers took another threshold."
boundary_report "After boundary padding" $windows
