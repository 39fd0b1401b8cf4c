# Power grid: M1 and M2 rails, M5 straps in the strips and channels, M8 and M9 over the die
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 over the engines is closed first. The routing view obstructs only the engines' north
# bands, and with the blockage made after the grid (run rsp_top 10) the top's M5 straps ran
# into every engine over its own M5 signal wires, which sign-off's drc saw as 417 spacing
# and bend markers, and which were shorts where they overlapped.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/engine_blockage.tcl

# Standard cells
# The M5 straps stop at the engines, whose own M5 straps take their place there. The top
# grid goes from M5 straight to M8 so that M6 and M7 stay free for signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# Each group of four M8 straps (VDD, VSS, VDD, VSS, 0.8 um wide and 0.8 um apart) feeds the
# M5 straps of the engines beneath it. Sign-off's drop analysis draws an engine's whole
# current from the middle of each of its M5 power pins, which it ties together, so the pitch
# puts one group across the middle of every engine, in both rows: six pitches from the middle
# of row 0 to the middle of row 1. With the pitch of 21.6 um that left the straps 2 to 13 um
# off the middle, the routed top of run rsp_top 08 dropped 25.1 mV on VDD at the engines of
# row 1 (3.6%, against 2%). With one pair a pitch, each engine pin met one via stack 0.8 um
# from its middle, and a stack has at most eight cuts a layer (M6.W.2, below): release 1.3's
# top dropped 13.1 mV on VSS at SS (2.07%, against 2%; run rsp_top 22). The second pair gives
# every pin a second stack 2.4 um from its middle and each net a second M8 strap to the M9
# straps: 8.7 mV on VSS (1.38%) and 8.3 mV on VDD (1.32%) on the same top and instance
# powers, in a session of our own that took up the signal wires and made the grid again
# (run rsp_top 23).
set engine_middles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rsp_engine"} {
    set box [$inst getBBox]
    lappend engine_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set engine_middles [lsort -integer -unique $engine_middles]
if {[llength $engine_middles] != 2} {
  utl::error FLW 930 "The engines stand in [llength $engine_middles] rows; the grid expects 2."
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m8_pitch [expr {round(([lindex $engine_middles 1] - [lindex $engine_middles 0]) / 6.0) / double($dbu)}]
# pdngen puts the centre of a group's first strap at the core's south edge plus the offset
# and each next one 1.6 um north of it, in the order of -nets: the straps' centres go 2.4
# and 0.8 um south of the engine's middle (VDD, VSS) and 0.8 and 2.4 um north of it (VDD,
# VSS).
set core_south [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set m8_offset [expr {fmod([lindex $engine_middles 0] / double($dbu) - 2.4 - $core_south, $m8_pitch)}]
utl::info FLW 931 [format "M8 groups every %.3f um from %.3f um; engine middles at %.3f and %.3f um." \
  $m8_pitch $m8_offset [expr {[lindex $engine_middles 0] / double($dbu)}] \
  [expr {[lindex $engine_middles 1] / double($dbu)}]]
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.8 -pitch $m8_pitch -offset $m8_offset \
  -nets {VDD VSS VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The deck wants more room between V6 cuts than pdngen leaves, and its V8 arrays break the
# wire rules at the default pitch. A stack from an M5 strap (0.12 um) to an M8 strap
# (0.8 um) lands on M6 in a pad as tall as its cut array, and M6, a horizontal layer, may
# be at most 0.64 um tall (the kit's rule M6.W.2): ten cuts at the 0.078 um pitch made
# pads of 0.756 um, which sign-off's drc flagged on the trial route of run rsp_top 06.
# Eight cuts make pads of 0.60 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines
# Via stacks from the M8 straps land on the engines' M5 power pins. Each group of M8 straps
# closes the M6 tracks beneath its stacks over the engines, where the result and
# configuration buses run, so the groups stand 21.3 um apart.
# The top's M5 straps stop at this halo. With the rows' halo of 1.08 um they stopped short
# of the last rail of each row next to an engine, so the cells of that row drew their ground
# along M1 and M2 from the strips, and sign-off read 30.9 mV of drop on VSS at the clock tap
# of engine 7 on the routed top of run rsp_top 08. At 0.27 um the straps reach every rail.
define_pdn_grid -name engines -macro -cells rsp_engine -voltage_domains CORE \
  -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
