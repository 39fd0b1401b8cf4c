Run rsp_top 21: boundary skew across the hierarchy, diagnosis and fix
=====================================================================

Since the flat sessions keep the worst path into every boundary endpoint (commit f2f63c6), the
skew script fails release 1.3 at 135.4 ps (SS) on ``u_engine_2/u_output_queue/result_free`` into
``u_out_arbiter/g_engine[2].beat_first``, against the specification's 100 ps. This run finds the
cause, changes the top's clock tree scripts and builds the top again from its tree stage on
development clones over release 1.3's build folder (the engine, run rsp_engine 10, is
unchanged). It is not a release: release 1.6 comes from a clean checkout and an empty build
folder.

Diagnosis on release 1.3
------------------------

The flat sessions of release 1.3 (run rsp_top 18 with run rsp_engine 10, the build of release
1.5's clone) were run again with ``scripts/signoff/boundary_clocks.tcl`` as their extra, which
writes the launch and capture arrivals of the worst path into every boundary endpoint and the
last pin that the two clock paths share, and ``scripts/signoff/boundary_skew.py`` grouped them.
Shift mode reads the same figures as func mode at both corners (the same tree clocks both), so
the tables give func mode. Paths into clock gate enables are left out, as in the skew script,
and no scan path runs between an engine register and a top register: the scan chains cross the
boundary only through the top's scan ports.

Boundary paths over 80 ps of clock share, release 1.3 (2,994 register paths per check):

.. list-table::
   :header-rows: 1

   * - Group (launch -> capture)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - result registers -> beat registers (``u_output_queue -> u_out_arbiter``)
     - 1,125 of 1,680, worst 135.4
     - 81, -88.5
     - 2, 81.6
     - 662, -94.9
   * - segment credit -> dispatcher (``u_issue -> u_dispatch``)
     - 8 of 8, 128.1
     - 0, -33.4
     - 4, 82.1
     - 0, -47.2
   * - register returns -> bridge (``u_config -> u_cfg_bridge``)
     - 66 of 66, 133.9
     - 0, -49.1
     - 1, 86.4
     - 0, -59.2
   * - bridge -> register commands (``u_cfg_bridge -> u_config``)
     - 0 of 561, 66.7
     - 568 of 568, -109.7
     - 2, 80.4
     - 0, -59.4
   * - dispatcher -> segment inputs (``u_dispatch -> u_ingress_queue``)
     - 0 of 648, 75.8
     - 344 of 656, -101.2
     - 324, 86.8
     - 0, -54.6
   * - result credits -> output queue (``u_out_arbiter -> u_output_queue``)
     - 1 of 8, 80.4
     - 4, -90.5
     - 4, 89.2
     - 0, -46.4
   * - reset (``u_core_reset_sync`` -> engine)
     - 0 of 23, 63.1
     - 8, -98.2
     - 0, 76.8
     - 0, -52.3

Every group's worst path parts from its partner's clock path at ``htree_root/Y``, about 152 ps
after the clock pin at SS, so the reconvergence credit is only 20.6 ps (15.0 ps at FF), and the
derates on the 360 to 440 ps of each clock path beyond that point take 48 to 55 ps more. With the
40 ps of setup uncertainty, a setup path across the boundary starts at 88 to 95 ps of clock share
at SS before its two registers differ at all, and a hold path at -58 to -65 ps with its 10 ps.
At FF the same shares are 72 to 78 ps and -42 to -48 ps. Against the 100 ps limit a capture
register may therefore stand at most about 5 ps ahead of its launch register at SS and 35 ps
behind it, 22 and 52 ps at FF.

The worst path, as OpenSTA reports it (func mode, SS)::

   590.6 ^ u_engine_2/u_output_queue/result_free$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
  1724.6 ^ u_out_arbiter/g_engine[2].beat_first$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -40.0 1684.6   clock uncertainty
    20.6 1705.3   clock reconvergence pessimism

Taken apart: 135.4 ps = 41.7 ps of nominal difference (the registers at 554.0 and 512.3 ps,
midway between early and late) + 53.7 ps of derates beyond the credit + 40.0 ps of uncertainty.

Why engine 2's beat registers run that far ahead of its result registers:

* Inside the engine, the output queue's control flops (``result_free``, which drives
  ``res_first``, and ``res_valid``), ``seg_c0`` (``seg_credit``) and ``cfg_rsp_valid`` sit on
  the engine's ungated tree, 267 to 268 ps behind the engine's clock pin at SS, while the result
  data flops behind ``res_data`` sit 230 ps behind it, on a gated branch (the engine's view,
  build/rsp_engine/abstract/rsp_engine_SS_clocks.txt). The engine's mean register is at 258 ps.
* The top padded the engines only on their mean (FLW-0930: the engines' registers 13.9 ps after
  the top's at SS, 15.8 ps ahead at FF), and left the beat gates unpadded on purpose
  (``RSP_TOP_UNPADDED_BRANCHES``, since run rsp_top 13), so nothing related a beat register to
  the flop that launches into it.
* Routed, engine 2's tap came 13 ps later than engine 0's, 1's, 4's and 5's (taps 2, 3, 6, 7 and
  the top's own tap share the later branch of the H-tree), where the tree stage's estimate had
  them within 4.2 ps (htree.rpt: 265.6 to 269.8 ps). So engines 2, 3, 6 and 7 put their result
  flops at 554 ps, engines 0, 1, 4 and 5 at 541 ps.
* Routed, the beat registers of engines 1, 2 and 3 came earliest of the arbiter's (505 to 519 ps,
  against 512 to 529 ps for engines 0 and 4 to 7), and 12.8 ps earlier than the tree stage had
  estimated for engine 2 (523.9 ps mean in htree.rpt, 511.1 ps flat). The top's registers as a
  whole came 14.2 ps earlier than estimated (533.9 against 519.7 ps).
* Engine 2 is the only late engine whose beat branch is also among the early ones: engine 3's
  beat_first is 2.7 ps later, engines 6 and 7 are 7 ps later.

The leaf spans of the east strip play no part at this size: each engine's beat registers span
8 to 14 ps among themselves (engine 2: 507.8 to 516.2 ps), and the leaf split keeps every leaf
under 60 um. The engine's pad behind its tap is the same for all eight and moves them together.

The fix
-------

The windows above and the engine's own register arrivals are now part of the flow
(doc/specification.rst, Skew across the boundary). The engine's abstract writes, for every
port, the earliest and latest arrival of the registers behind it after the clock pin, at each
corner (``rsp_engine_SS_clocks.txt``, ``rsp_engine_FF_clocks.txt``). The top's tree stage
(``flow/rsp_top/boundary_pads.tcl``, commits eba5f0c, d3a9fed and 494ec97) builds a window of arrivals
for each of its registers on a boundary path, pads the registers that are early in theirs, and
then swaps the threshold of the clock cells above them: leaf buffers, the cell above a leaf,
and the top's own branch of the H-tree below its tap. The same swaps run again on the global
route's parasitics ahead of the stage's hold sessions and, with hold and setup floors, on the
routed top in the closing ECO (``flow/rsp_top/boundary_trim.tcl``). No wire is changed by a
swap, and no swap may take the top's latest register past 590 ps at SS.

Trials
------

Every trial ran on a development clone over release 1.3's build folder; the flat sessions of a
tree-stage trial read the tree stage's netlist and estimated parasitics
(``make rsp_top-tree-views``) with the engine's sign-off netlist and parasitics. Figures are the
skew script's worst boundary path (func mode).

.. list-table::
   :header-rows: 1

   * - Trial
     - Where judged
     - SS (ps)
     - FF (ps)
     - Outcome
   * - release 1.3 (run rsp_top 18)
     - routed, sign-off parasitics
     - 135.4
     - 94.9
     - the miss
   * - pads by the windows, a fixed pad count from the pad's nominal delay
     - tree stage, flat
     - 105.9
     - 93.9
     - beat registers of engine 3 overshot at FF: the pad's delay depends on what it drives
   * - pads a round at a time, kept where the group's margin grows
     - tree stage, flat
     - 99.5
     - 91.0
     - the model's least margin 0.4 ps on the same path
   * - the same with threshold swaps, registers grouped two levels up
     - tree stage, flat
     - 123.8
     - 101.5
     - a swap above a group moved registers that the group did not count
   * - swaps with every register below a cell counted, nets estimated again after a swap
     - tree stage, flat
     - 97.8
     - 90.8
     - least margin 1.7 ps in the model
   * - attempt 1: pads only, routed (development clone d6)
     - routed, flow extraction
     - 121.7
     - 81.2
     - the top's registers came 28 ps earlier than the tree stage's estimate
   * - attempt 1 with the routed trim (ECO, hold and setup floors)
     - routed, flow extraction
     - 121.7
     - 83.2
     - the arbiter's registers moved into their windows; the bridge's could not move without
       losing hold at their own inputs
   * - swaps on attempt 1's global route, no floors (hold sessions follow)
     - global route, the model
     - least margin -0.3
     -
     - from -36.2 ps before the swaps, but see below: the model was wrong there

The tree stage's wire estimate is the weak point. On release 1.3 it placed the top's registers
14 ps later than extraction did and the engines' taps 4 ps apart where extraction read 13 ps; on
attempt 1 the top's registers came 28 ps earlier than estimated and the taps split the other way
(engines 0, 1, 4 and 5 at 261 ps, the others and the top's tap at 249 ps). The padding cannot
know either, so the swaps were moved to the global route, where the clock nets have their
layers and detours, and the closing ECO only trims what detailed routing changes.

The swaps at global route first ran on the global route's estimate, estimated again net by net
after each swap. That second estimate took the placement's wire rate, not the routes, so the
trim saw the swapped branches slower than they are: on the development build at commit d3a9fed
(clone d7) it reported every group inside its window but one (least margin -3.6 ps), and a flat
session on the same global route (``make rsp_top-tree-views RSP_TOP_TREE_VIEWS_STAGE=5_1_grt``)
read -134.7 ps of hold at SS on ``u_cfg_bridge.cfg_req_data[9]`` into engine 6. The trim now
writes the global route's estimate to a file and reads it back, so that a swap changes only the
cells (commits 494ec97 and 445bbcd).

That build also showed two things that the swaps had not been held to. Its routed top came out
with one data pin over its slew limit (``place18632/A``, 365 ps against 320 at SS, on a net
between two placement buffers, present in the routed base before any ECO step), and the
threshold step's slew check (FLW-0812) stopped the closing ECO; a swap may now not add a slew
miss anywhere (commit a2eca80), and the routed trim tries a faster threshold on the driver of
any pin over its limit (commit b415546), which did not clear this one: the net is long enough
that only a larger buffer would. And in the routed trim the bridge's command registers could not
move, because with both corners loaded the hold of their inputs from ``axi_clk`` read some 300 ps
short; the trim sessions now leave hold into and out of ``axi_clk`` untimed, as the tree stage
does, and the one-corner sign-off times it (commit b9431a9).

Development build
-----------------

The last development build (clone d8) has the tree stage of commit d3a9fed (clone d7; today's
scripts add the slew guard of commit a2eca80 to the swaps there) and the global route, route,
final and closing-ECO stages of commit 445bbcd; its global-route stage's trim
and hold sessions were run by hand with the stage's own commands after the first attempt at
the stage stopped on the trim's file name (commit 445bbcd). Its routed top:

.. image:: images/rsp_top_21_route.png

The trims moved 40 clock cells at the tree stage, 33 at global route (among them the west
strip's root and its legs, to RVT and LVT) and 17 on the routed top. The flow's own extraction
then read the boundary windows 1.5 ps short at worst, on engine 3's result data into its beat
registers, where detailed routing had left every group 6 to 32 ps outside its window before
the routed trim::

   Before boundary trim at route ... beat_data[]  -31.9 ps   cfg_req_select[]  -25.7 ps
   After boundary trim at route  ... beat_data[]   -1.5 ps   every other group +5.3 ps or more

Flat sessions on that database (the flow's extraction of the top with the engine's sign-off
netlist and parasitics, after the routed trim and before the threshold step):

::

   clock_skew_hierarchy: PASS axi_clk SS spread 5, core_clk SS spread 70, boundary SS 98,
     axi_clk FF spread 5, core_clk FF spread 64, boundary FF 87 ps (limit 100)
   func SS boundary paths: worst skew -98.5 ps ... u_engine_3/u_output_queue/res_data[128]
     -> u_out_arbiter/g_engine[3].beat_data[128]
   flat_timing: PASS setup WNS 30.9 ps, hold WNS 3.4 ps
   insertion_delay: PASS axi_clk SS 493, core_clk SS 578, axi_clk FF 356, core_clk FF 414 ps
   tap_spread: PASS spread SS 4.3, FF 4.7 ps (limit 15)

Worst clock share of each group (ps, func mode; shift mode reads the same), release 1.3
against this build:

.. list-table::
   :header-rows: 1

   * - Group (launch -> capture)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - result registers -> beat registers
     - 135.4 / 96.9
     - -88.5 / -98.5
     - 81.6 / 63.1
     - -94.9 / -86.7
   * - segment credit -> dispatcher
     - 128.1 / 91.7
     - -33.4 / -79.9
     - 82.1 / 64.0
     - -47.2 / -64.3
   * - register returns -> bridge
     - 133.9 / 88.3
     - -49.1 / -84.4
     - 86.4 / 58.3
     - -59.2 / -71.8
   * - bridge -> register commands
     - 66.7 / 92.4
     - -109.7 / -97.4
     - 80.4 / 86.2
     - -59.4 / -57.0
   * - dispatcher -> segment inputs
     - 75.8 / 71.2
     - -101.2 / -90.3
     - 86.8 / 79.0
     - -54.6 / -48.7
   * - result credits -> output queue
     - 80.4 / 74.7
     - -90.5 / -89.0
     - 89.2 / 79.8
     - -46.4 / -49.1
   * - reset -> engine
     - 63.1 / 80.7
     - -98.2 / -76.3
     - 76.8 / 77.4
     - -52.3 / -45.6

The worst paths now sit near the limit from both sides at SS, which is what the windows ask
for: with 88 to 95 ps taken before the registers differ, centring each register leaves only a
few ps either way. More paths are over 80 ps than before (1,628 setup and 1,268 hold paths at
SS, against 1,200 and 1,005), and far fewer at FF (174 and 110, against 337 and 662).

To read the build with the sign-off command's extraction as well, its closing ECO was run once
more without the threshold step (``make rsp_top-eco RSP_TOP_ECO_THRESHOLD=0``: copy, routed
trim, hand-off database), and ``signoff run signoff/rsp_top.toml`` ran on it. That database is
not a candidate: it lacks the threshold step, and the sign-off command fails it on the slew
miss below (``fail slew/func/SS: 1 pins over; worst place18632/A 0.3652 ns (at most 0.32)``),
while its slack, clocks, corners, parasitics, routing, lvs and ir checks pass; its drc check had
not ended after 50 minutes and the run was stopped there, without a verdict. Flat sessions on
the sign-off extraction read the same figures as on the flow's: boundary skew 98.5 ps at SS and
86.7 ps at FF, flat setup +30.9 ps and hold +3.4 ps, insertion 578 ps, tap spread 4.3 and
4.7 ps.

What stops this build
---------------------

* The closing ECO's threshold step stopped on a slew miss (FLW-0812) that detailed routing left
  on one data net in the central channel: ``place18633`` drives ``place18632/A`` 174 um away,
  365 ps of slew at SS against 320. Clone d6, with release 1.3's tree on the same placement,
  routed that net within the limit. A faster threshold on its driver does not clear it, and
  nothing after detailed routing may add a buffer, so the build has no hand-off database of
  the flow's own closing ECO and no ``make signoff``. The fix belongs before detailed routing
  (a larger driver or a buffer on that wire at global route) and is not made.
* The least boundary margin is 1.5 ps, by either extraction. The beat registers are the limit:
  a leaf's threshold swap moves all of its registers by 4 to 14 ps at SS and about a third of
  that at FF, coarser than their windows.
* The engine's hand-off budgets were not written again, and ``make engine-budgets``,
  ``make acceptance``, ``make leakage`` and the release runs were not made: they belong to
  release 1.6's clean build.
