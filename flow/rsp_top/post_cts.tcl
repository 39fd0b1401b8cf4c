# Clock tree completion: H-tree, tap arrivals, latency of the top's own tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root buffers of the tree builder
# The builder starts every tree with a buffer of its own next to the strip root, stand-in
# buffer or clock gate that drives the net. Each such buffer is taken out and its loads move up
# to that driver, which saves one level on every branch.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 939 "$removed root buffers of the tree builder removed."

source $::env(RSP_TOP_HTREE_TCL)
detailed_placement
source /opt/signoff/sdc.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/boundary_common.tcl
set ::clock_tree_built 1
source $::env(RSP_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock wires in two classes. The router takes the H-tree's nets mostly to M4 and M5, and the
# extraction rules know one width per layer, so the wide rule buys no resistance, only the
# lower capacitance of double spacing. The tree builder's nets run with detours on M2 to M5.
# Both rates are per um of Steiner length, fitted to the routed and extracted trial of run
# rsp_top 06. Every estimate below goes through this proc, since a plain estimate_parasitics
# would give the H-tree the leaf rate.
proc clock_parasitics {} {
  estimate_parasitics -placement
  set_wire_rc -clock -resistance $::env(RSP_HTREE_WIRE_RES) -capacitance $::env(RSP_HTREE_WIRE_CAP)
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  set_wire_rc -clock -resistance $::env(RSP_CLOCK_WIRE_RES) -capacitance $::env(RSP_CLOCK_WIRE_CAP)
}
clock_parasitics

# Tap arrivals at each corner
proc htree_report {title} {
  set report [open $::env(REPORTS_DIR)/htree.rpt a]
  puts $report $title
  foreach scene $::env(CORNERS) {
    set arrivals {}
    foreach tap $::htree_taps {
      lappend arrivals [htree_arrival $tap/Y $scene]
    }
    puts $report [format "  %s taps: %s ps, spread %.1f ps; top registers' mean arrival %.1f ps" \
      $scene [join [lmap value $arrivals {format %.1f $value}] " "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [mean_clock_arrival core_clk $scene]]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set values [lmap {pin corners} $latencies {sta::time_sta_ui [dict get $corners $scene]}]
    puts $report [format "  %s top registers' arrival from %.1f to %.1f ps" $scene \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$scene eq "slow"} {
      set slews [lmap pin [dict keys $latencies] {get_property $pin slew_max}]
      puts $report [format "  slowest clock edge at a top register %.1f ps" [tcl::mathfunc::max {*}$slews]]
    }
    set pins [lmap engine $::htree_engines {htree_arrival [$engine getName]/clk $scene}]
    puts $report [format "  %s engine clock pins from %.1f to %.1f ps" $scene \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    if {$scene eq "slow"} {
      puts $report [format "  slow insertion %.1f ps, the later of the top's latest register and the engines' (pin plus %s ps)" \
        [expr {max([tcl::mathfunc::max {*}$values], [tcl::mathfunc::max {*}$pins] + $::env(RSP_ENGINE_TREE_LATEST))}] \
        $::env(RSP_ENGINE_TREE_LATEST)]
    }
  }
  close $report
}

# Registers by the clock gate or stand-in buffer above them, each as its arrival at the slow
# corner and the number of tree cells between it and that branch
proc branch_sinks {} {
  set branches [dict create]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm CLK] getNet]
    set levels 0
    while {$net ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]] || [string match htree_free_* [$driver getName]]} {
        dict lappend branches [$driver getName] [list [sta::time_sta_ui [dict get $corners slow]] $levels]
        break
      }
      incr levels
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return $branches
}

proc branch_arrivals {} {
  dict map {name sinks} [branch_sinks] {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}
  }
}

# Stage arrivals at SS: the H-tree's buffers, then every branch with the tree builder's
# levels and the pads above it, its own delay, and its registers with the levels below it
proc stage_report {title} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/htree.rpt a]
  puts $report "$title, stages at SS"
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match htree_* $name] && ![string match htree_*pad_* $name]} {
      lappend rows [list $name [htree_arrival $name/Y slow]]
    }
  }
  foreach row [lsort -real -index 1 $rows] {
    puts $report [format "  %-20s %6.1f ps" {*}$row]
  }
  set rows {}
  dict for {name sinks} [branch_sinks] {
    set inst [$block findInst $name]
    set gated [string match ICG* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$gated ? "CLK" : "A"}]]
    set above 0
    set pads 0
    set net [$input getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match htree_strip_* [$driver getName]]} {
        break
      }
      if {[string match htree_branch_pad_* [$driver getName]]} {
        incr pads
      } else {
        incr above
      }
      set net [[$driver findITerm A] getNet]
    }
    set times [lmap sink $sinks {lindex $sink 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $mean [format \
      "  %s (%s): %d levels and %d pads above, in %.1f, out %.1f; %d registers %.1f to %.1f, mean %.1f, %s levels below" \
      $name [[$inst getMaster] getName] $above $pads \
      [htree_arrival $name/[[$input getMTerm] getName] slow] \
      [htree_arrival $name/[expr {$gated ? "GCLK" : "Y"}] slow] \
      [llength $sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [join [lsort -integer -unique [lmap sink $sinks {lindex $sink 1}]] /]]]
  }
  foreach row [lsort -real -index 0 $rows] {
    puts $report [lindex $row 1]
  }
  close $report
}

set ::htree_taps [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match htree_tap_* [$inst getName]] ? [$inst getName] : [continue]}}]]
file delete $::env(REPORTS_DIR)/htree.rpt
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match htree_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    if {![string match htree_tap_8 [$inst getName]]} {
      utl::info FLW 927 "[$inst getName] drives [join $loads { }]"
    }
  }
}
htree_report "After the tree builder"
stage_report "After the tree builder"

# Clock leaf split. The tree builder clusters a gated branch's registers by count, and where
# they lie scattered a leaf spans the strip: on run rsp_top 11 a leaf of the ack gate drove
# 13 registers from y = 138 to 259 um, and its far registers saw a 76.3 ps clock edge at TT
# against sign-off's 60. Each leaf net whose registers span more than RSP_CTS_LEAF_SPAN um
# (half perimeter) gets a second buffer of its own kind on the same parent net, at the centre
# of its far half (eco_common.tcl), and the halves are split again while they still span
# more, at most three times. The registers keep their depth in the tree.
source $flow_dir/eco_common.tcl
set split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set split [eco_split_wide_leaves $::env(RSP_CTS_LEAF_SPAN) 2 clk_leaf_span $split_count]
  incr split_count [llength $split]
  if {[llength $split] == 0} {
    break
  }
}
utl::info FLW 967 "$split_count clock leaf nets split over $::env(RSP_CTS_LEAF_SPAN) um."
detailed_placement

# Branch padding. The big gated branches of the east strip are a level deeper than the
# ungated registers and the west strip's gates, so pad buffers go ahead of every clock gate
# and stand-in buffer whose registers arrive earlier than the latest branch at the slow
# corner. The pads go in a round at a time, one more on each branch still over half a pad
# delay early, and a pad stays only where the branch's measured arrival comes nearer the
# latest. A pad adds 20 to 30 ps, depending on what it drives: on run rsp_top 12, one pad
# ahead of engine 2's and 3's beat gates, 12.9 ps early by the nominal delay, made them
# 17 ps late, and their registers then set the boundary skew (128 ps flat in run 13).
# Branches named by RSP_TOP_UNPADDED_BRANCHES get no pads at all (config.mk).
proc branch_output {root} {
  set gated [string match ICG* [[$root getMaster] getName]]
  return [list [$root findITerm [expr {$gated ? "CLK" : "A"}]] [$root getName]/[expr {$gated ? "GCLK" : "Y"}]]
}
set pad_master [[ord::get_db] findMaster $::env(RSP_PAD_BUFFER)]
set branches [branch_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $branches]]
set early [dict map {name arrival} $branches {expr {$latest - $arrival}}]
foreach pattern $::env(RSP_TOP_UNPADDED_BRANCHES) {
  dict for {name error} $early {
    if {[string match $pattern $name]} {
      dict set early $name 0
    }
  }
}
set pad_counts [dict map {name arrival} $branches {expr 0}]
set padded 0
set removed 0
while {1} {
  set before [dict create]
  dict for {name error} $early {
    if {$error > $::env(RSP_PAD_DELAY) / 2.0} {
      dict set before $name [htree_arrival [lindex [branch_output [$block findInst $name]] 1] slow]
    }
  }
  set added {}
  dict for {name arrival} $before {
    set root [$block findInst $name]
    set pin [lindex [branch_output $root] 0]
    lassign [$root getLocation] root_x root_y
    set net [$pin getNet]
    $pin disconnect
    set index [dict get $pad_counts $name]
    set pad_net [htree_buffer htree_branch_pad_${padded} $pad_master \
      [expr {double($root_x) / $dbu - 0.54 * ($index + 1)}] [expr {double($root_y) / $dbu}] $net]
    $pin connect $pad_net
    lappend added [list $name $pin $net [$block findInst htree_branch_pad_${padded}] $pad_net $arrival]
    incr padded
  }
  if {![llength $added]} {
    break
  }
  clock_parasitics
  set undone 0
  foreach entry $added {
    lassign $entry name pin net pad pad_net before
    set error [dict get $early $name]
    set next [expr {$error - ([htree_arrival [lindex [branch_output [$block findInst $name]] 1] slow] - $before)}]
    if {abs($next) >= abs($error)} {
      # This pad made the branch no nearer: take it out again.
      $pin disconnect
      $pin connect $net
      set ::htree_cells [lsearch -all -inline -not -exact $::htree_cells $pad]
      set ::htree_nets [lsearch -all -inline -not -exact $::htree_nets $pad_net]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      dict set early $name 0
      incr removed
      incr undone
    } else {
      $pad setDoNotTouch 1
      dict set early $name $next
      dict incr pad_counts $name
    }
  }
  if {$undone} {
    clock_parasitics
  }
}
utl::info FLW 931 [format "%d pad buffers ahead of %d branches, the latest at %.1f ps at SS; %d more were tried and taken out." \
  [expr {$padded - $removed}] [dict size $branches] $latest $removed]
htree_report "After branch padding"

# Padding. The engines' registers sit a tree latency behind their taps and the top's a
# longer one, since the top's tree reaches both strips. Pad buffers go between each engine's
# tap and its clock pin, the same number for every engine, or between the top's tap and its
# legs. The top's legs are mostly wire and the engines' trees mostly cells, so the two
# scale differently from SS to FF: in run rsp_top 10 the means agreed at SS and the
# engines' registers came 50 ps early at FF. A pad therefore goes in only where it makes
# the larger of the two corners' differences smaller.
proc engine_arrival {scene} {
  set sum 0.0
  for {set tap 0} {$tap < 8} {incr tap} {
    set sum [expr {$sum + [htree_arrival u_engine_$tap/clk $scene]}]
  }
  set latency [expr {$scene eq "slow" ? $::env(RSP_ENGINE_TREE_LATENCY) : $::env(RSP_ENGINE_TREE_LATENCY_FAST)}]
  return [expr {$sum / 8 + $latency}]
}
proc balance {} {
  set differences {}
  foreach scene {slow fast} {
    lappend differences [expr {[engine_arrival $scene] - [mean_clock_arrival core_clk $scene]}]
  }
  return $differences
}
proc worst {differences} {
  return [tcl::mathfunc::max {*}[lmap value $differences {expr {abs($value)}}]]
}
set pad_master [[ord::get_db] findMaster $::env(RSP_PAD_BUFFER)]
set differences [balance]
utl::info FLW 992 [format "Engines' registers against the top's before padding: %+.1f ps at SS, %+.1f ps at FF." \
  {*}$differences]

# Engines late at both corners on average: pads go ahead of the top's legs, else behind the
# engine taps.
set side [expr {[tcl::mathop::+ {*}$differences] > 0 ? "top" : "engines"}]
set leg_starts [lmap inst [$block getInsts] {
  expr {[string match htree_leg_start* [$inst getName]] ? $inst : [continue]}}]
set pads {}
for {set count 0} {$count < 24} {incr count} {
  set added {}
  if {$side eq "engines"} {
    for {set tap 0} {$tap < 8} {incr tap} {
      set pin [[$block findInst u_engine_$tap] findITerm clk]
      set net [$pin getNet]
      lassign [[$block findInst htree_tap_$tap] getLocation] tap_x tap_y
      $pin disconnect
      set padded [htree_buffer htree_engine_pad_${tap}_$count $pad_master \
        [expr {double($tap_x) / $dbu + 0.54 * ($count + 1)}] [expr {double($tap_y) / $dbu}] $net]
      $pin connect $padded
      lappend added [list $pin $net [$block findInst htree_engine_pad_${tap}_$count] {}]
    }
  } else {
    foreach leg_start $leg_starts {
      set pin [$leg_start findITerm A]
      set net [$pin getNet]
      lassign [$leg_start getLocation] pad_x pad_y
      $leg_start setDoNotTouch 0
      $pin disconnect
      set name [regsub {^htree_leg_start} [$leg_start getName] htree_top_pad]_$count
      set padded [htree_buffer $name $pad_master \
        [expr {double($pad_x) / $dbu - 0.54 * ($count + 1)}] [expr {double($pad_y) / $dbu}] $net]
      $pin connect $padded
      $leg_start setDoNotTouch 1
      lappend added [list $pin $net [$block findInst $name] $leg_start]
    }
  }
  clock_parasitics
  set next [balance]
  if {[worst $next] >= [worst $differences]} {
    # This pad made it no better: take it out again.
    foreach entry $added {
      lassign $entry pin net pad owner
      set output [$pin getNet]
      if {$owner ne ""} {
        $owner setDoNotTouch 0
      }
      $pin disconnect
      $pin connect $net
      if {$owner ne ""} {
        $owner setDoNotTouch 1
      }
      set ::htree_cells [lsearch -all -inline -not -exact $::htree_cells $pad]
      set ::htree_nets [lsearch -all -inline -not -exact $::htree_nets $output]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
    }
    clock_parasitics
    break
  }
  foreach entry $added {
    [lindex $entry 2] setDoNotTouch 1
  }
  set differences $next
}
utl::info FLW 930 [format "%d pad buffers each ahead of the %s; engines' registers against the top's %+.1f ps at SS, %+.1f ps at FF." \
  $count $side {*}$differences]
source $flow_dir/boundary_pads.tcl

# The pads join the supplies only by the grid's rules, and global_connect leaves cells that
# are not to be touched alone, so the rules run with the tree's cells released.
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
# New supply connections leave the estimator's parasitics marked invalid, and the repair
# below then stops with EST-0104, as it did on run rsp_top 11's first tree stage.
clock_parasitics
htree_report "After padding"
stage_report "After padding"

# Flow-only exceptions, for repair in this two-corner session. The divided clock takes the
# slow corner's latency up to its divider at the fast corner too, which shows hold misses of
# about 300 ps on axi_clk paths that the one-corner sign-off does not have, so the flow does
# not repair hold on them. scan_en is left free here only so that shift paths get hold
# repair; sign-off holds it at 0 in func mode and times it at 10 ns in shift mode.
set_false_path -hold -from [get_clocks axi_clk]
set_false_path -hold -to [get_clocks axi_clk]
set_false_path -setup -from [get_ports scan_en]

# Hold as the tree leaves it
set report [open $::env(REPORTS_DIR)/htree.rpt a]
puts $report [format "Before timing repair: hold WNS %.1f ps at SS, %.1f ps at FF, %d endpoints under 0" \
  [worst_slack -scene slow -min] [worst_slack -scene fast -min] [sta::endpoint_violation_count min]]
close $report

# A clock trial stops here, with the tree built and no repair.
if {[info exists ::env(RSP_CLOCK_TRIAL)]} {
  return
}

# Setup and hold repair on the built tree, then legal placement. The ECO repairs hold again
# on the routed top's extracted parasitics, so a hold repair that reaches the resizer's
# buffer limit here (RSZ-0060) ends the repair, not the stage: on the placed top of run
# rsp_top 09 it stopped so after 8,530 hold buffers, at -46.6 ps on an engine's result
# register in the arbiter, with 9,820 endpoints under 0 at the start.
if {[catch {repair_timing_helper} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  utl::warn FLW 940 "Hold repair at the tree stage reached the buffer limit: $message"
}
detailed_placement
check_placement -verbose
htree_report "After timing repair"
set report [open $::env(REPORTS_DIR)/htree.rpt a]
foreach scene $::env(CORNERS) {
  puts $report [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $scene [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
    [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/htree.rpt]
