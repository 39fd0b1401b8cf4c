Run rsp_top 23: the top's static IR drop at SS, and M8 straps in groups of four
================================================================================

Release 1.3's top misses its share of the static IR drop at SS, the corner at which
sign-off judges it since commit 1098571. This run finds the cause in sign-off's own drop
analysis, tries grids on release 1.3's routed top, and builds the top again with the grid
that commit 0dcf411 puts in ``flow/rsp_top/pdn.tcl``.

Release 1.3 at SS
-----------------

Release 1.3's top was built again in run rsp_top 22's clone (commit 805a6b7, 8 threads; its
final stage and ECO stage ended at 02:58 in this run) and read by sign-off from a checkout of
main (commit 0e54040, whose configurations judge power and IR drop at SS)::

   signoff run signoff/rsp_top.toml --record --only power,ir --out build/signoff/record_rsp_top

   PASS  power        3 of 3 items passed, 224 s
   FAIL  ir           1 of 2 items passed, 560 s
           fail drop/VSS: 2.073 % (at most 2), 13.1 mV at u_engine_2 (328.44, 69.78)
   figures: power_mw=269.46

VDD read 1.8841% (11.9 mV at ``u_engine_1``). At TT the same top had read 1.53% on VDD and
1.68% on VSS (run rsp_top 17): the engines' current is about 11% higher at 0.63 V, and the
drop in millivolts rose by the same share. The whole sign-off of that top then failed on this
check alone, and its record check found the rebuild equal to release 1.3::

   signoff run signoff/rsp_top.toml --out build/signoff/rsp_top          # 55 min

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL rsp_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.5's top (the leakage ECO on it, ``make rsp_top-leakage`` in the same clone) reads
the same way, 2.0375% on VSS (12.8 mV) and 1.8517% on VDD, with 264.30 mW of power and
0.6257 mW of leakage at SS, within its goals of 269.45 and 0.6463 mW::

   signoff run signoff/rsp_top-leakage.toml --record --only power,ir --out build/signoff/record_rsp_top-leakage

   FAIL  ir           1 of 2 items passed, 563 s
           fail drop/VSS: 2.0375 % (at most 2), 12.8 mV at u_engine_2 (328.44, 69.78)
   figures: power_mw=264.3

runs/signoff.csv holds both tops' SS power from these two runs. The leakage configuration's
whole sign-off (46 min) failed on ``ir`` and was open on ``levels`` (the engine's leakage goal,
signoff/pending). At TT (``make power-tt-rsp_top power-tt-rsp_top-leakage``) release 1.3's
top reads 1.5261% on VDD and 1.6791% on VSS with 269.45 mW, and release 1.5's 1.5000% and
1.6504% with 264.74 mW, as run rsp_top 17 read release 1.1's.

Where the drop is
-----------------

Sign-off's drop script (its ``ir`` folder: the script, the voltage file and the current file
that OpenROAD's ``analyze_power_grid`` wrote) was read, and ``write_pg_spice`` was run once
on the same script in a session of our own to see the network it builds. The engine is one
current sink: its terminal node is tied with 1 mOhm to the middle of each of its 44 M5 supply
pins of the net, and draws the engine's whole current there (32.94 mW, 52 mA at 0.63 V). So
all the pins' middles stand at one voltage, and the drop is that of the paths from them to
the M9 pins:

- each pin's middle reaches the M8 strap of its net through 0.76 um of the pin itself
  (0.12 um of M5, about 2.9 Ohm) and one via stack of at most eight cuts a layer, about
  1.5 mA each next to the M9 straps;
- along the 0.8 um M8 strap to the nearest M9 strap of its net, up to 10.8 um away, where the
  M8 segments carry up to 3.9 mA.

Both parts are of the same size: the pins near an M9 strap carry most of the current, and
the M8 strap's resistance keeps the far ones from helping.

Grids tried
-----------

Each grid was made again on release 1.3's routed top (its signal wires taken up, the grid
taken up with ``pdngen -ripup`` and made from a changed copy of ``pdn.tcl``), and sign-off's
drop script of the run above was then run on it unchanged but for that step, with the same
instance powers and M9 sources. The copies and the session script are not kept.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Outcome
   * - A: release 1.3's, made again (one M8 pair every 21.256 um)
     - 1.88%
     - 2.07%
     - equals sign-off's reading, so the session reads as sign-off does
   * - B: a second pair, 2.4 um from the middle, from the engines' macro grid
     - 4.02%
     - 3.80%
     - the macro grid's M8 straps replace the core grid's over each engine, so the middle
       pair and the pairs 21 and 42 um away are gone
   * - C: a second ``add_pdn_stripe`` on M8 in the core grid
     - -
     - -
     - pdngen keeps one stripe definition per layer of a grid, with no message: no strap was
       added; a second core grid of its own added none either
   * - D: the engines' M8 from their macro grid only, VSS, VDD, VSS, VDD about the middle
     - 1.57%
     - 1.52%
     - meets the share, but the engines lose the pairs 21 and 42 um from their middles;
       not taken, since the engines' pins would then be fed near their middles only, which
       sign-off's single sink does not see
   * - D6: as D, six straps
     - 1.27%
     - 1.35%
     - as D
   * - F: the core grid's M8 in groups of four, ``-nets {VDD VSS VDD VSS}``, every 21.256 um
     - 1.32% (8.3 mV)
     - 1.38% (8.7 mV)
     - taken: commit 0dcf411
   * - F6: as F, six straps a group
     - 1.16%
     - 1.23%
     - 0.15 points more than F for another 50% of the stacks' M6 closure; not needed

Grid F keeps release 1.3's M8 pitch and strap sizes, puts a second pair, reversed, beside
each first one (centres 2.4 and 0.8 um south and 0.8 and 2.4 um north of each engine's
middle), and so gives every engine pin a second via stack 2.4 um from its middle and each net
a second M8 strap to every M9 strap. The straps stand 0.8 um apart, as within release 1.3's
pairs. Over the engines the stacks close about twice the M6 tracks that they did: about 270
of the 1,805 M6 tracks of an engine's height, counted from the pitch (release 1.3's global
route used 21.6% of M6 and 2.3% of M7). The top's cells in the strips read 2.7 mV of drop
at worst with grid F, against 3.6 mV with A.

.. figure:: images/rsp_top_23_grid.png

   The new top's floorplan grid across the middle of engine 0 (``make rsp_top-images-grid``,
   40 x 16 um): a group of four M8 straps (VDD, VSS, VDD, VSS from the south), the M9
   straps that carry the block's pins, and the via stacks from the M8 straps down to the
   engine's M5 pins, one on every pin for each strap of its net.

Build with grid F
-----------------

A clone of main at commit 0dcf411 (release 1.6's top flow, with the boundary-skew scripts and
the long-wire guard, and grid F), with the engine's build copied from run rsp_top 22's clone
(``make -n rsp_engine-build``: every stage up to date), ran ``make rsp_top-build`` at 8
threads from 03:15:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Ended
   * - synthesis, floorplan
     - ``M8 groups every 21.256 um from 3.342 um`` (FLW-0931)
     - 03:19
   * - placement
     - setup +32.6 ps at SS, hold -42.3 ps at FF before repair (release 1.3's: +21.4, -42.3)
     - 03:37
   * - clock tree
     - taps spread 4.2 ps (SS), insertion 593.5 ps at SS; setup +23.7 ps, hold +10.0 ps at FF
     - 03:51
   * - global route
     - no overflow; M6 21.64% used of 3,383,247 (release 1.3: 21.64% of 3,425,684), M7
       2.52%; repair, boundary trim and the fast hold session passed
     - 05:31

The slow hold session then stopped: the long-wire guard (flow/rsp_top/long_wires.tcl, never
run on a top before) buffered 924 nets and the slew repair after it stopped with
``[ERROR EST-0104] inconsistent parasitics state``. Commit 96cd17e mends the session (its
comment gives the order that a session on this database passed with 334 buffers), but the
stage was not run again: its global route and repair take 80 minutes here, and the top's
route, closing ECO and sign-off would not have ended in the session. To read the grid on a
routed top, the stage's last two sessions and the flow's route and final targets were run by
hand on its database, with the guard off (``RSP_TOP_LONG_WIRE=100000``, no net buffered; the
slow session then read no slew miss after its repair). That database has no stage stamps,
no closing ECO and no hand-off, and is not a build of any commit.

The hand-run steps, from the clone's folder, each with the stage's own settings (the make
commands that ``make rsp_top-build`` printed for the grt stage)::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base ... RSP_TOP_LONG_WIRE=100000 CORNERS=slow \
     RSP_TOP_HOLD_CORNER=slow RSP_TOP_HOLD_MODE=func run RUN_SCRIPT=flow/rsp_top/hold_corner.tcl ...
   make -f $FLOW_HOME/Makefile ... CORNERS=fast RSP_TOP_HOLD_CORNER=fast RSP_TOP_HOLD_MODE=shift run ...
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base do-finish do-gds

Detailed routing took an hour and ended with no violation (16,660 after the first pass,
against 15,190 on release 1.3's build). Sign-off then read the routed base at SS::

   signoff run signoff/rsp_top.toml -D handoff=base --only power,ir --out build/signoff/early_rsp_top

   PASS  power        3 of 3 items passed, 213 s
           note: each rsp_engine counts with the 32.94 mW of its own run
   PASS  ir           2 of 2 items passed, 537 s
   figures: power_mw=269.57

with VDD at 1.3167% (8.3 mV at ``u_engine_5``) and VSS at 1.3763% (8.67 mV at
``u_engine_6``). A first reading of the same database, before the engine's sign-off report
was copied into the clone's build folder, counted the engines at their Liberty power alone
(``power_mw=6.0282``) and is void.

The whole sign-off of that routed base (``-D handoff=base --out build/signoff/base_rsp_top``)
failed two checks that the stages after it are there for, and passed the rest that had ended
when this record was written (drc still running)::

   FAIL  macros       6 of 7 items passed, 213 s
           fail lef/rsp_engine: 1 differences from the LEF that the layout was made with: the obstructions on M5
   FAIL  slack        29 of 30 items passed, 245 s
           fail hold/shift/FF: -0.002556 ns (at least 0), s_axi_wdata[23] to u_axil_regs.cmd_window[23]$_SDFFE_PN0P_/D; 2 of 20050 endpoints miss, by 0.004993 ns in all
   PASS  routing      6 of 6 items passed, 876 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  lvs          7 of 7 items passed, 1161 s

The base is routed against the engine's routing view, whose M5 obstruction the hand-off step
(flow/rsp_top/handoff_db.tcl) replaces with the abstract's, and hold at FF is the closing ECO's
to repair; neither step ran on this database.

Before and after
----------------

Static IR drop, VDD / VSS, as the share of each corner's supply (0.70 V at TT, 0.63 V at SS):

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Release 1.3, TT
     - Release 1.3, SS
     - Groups of four, SS
   * - top
     - 2.0%
     - 1.5261% / 1.6791%
     - 1.8841% / 2.0730% (fails)
     - 1.3167% / 1.3763% (routed by hand, no closing ECO)
   * - top, leakage ECO (release 1.5)
     - 2.0%
     - 1.5000% / 1.6504%
     - 1.8517% / 2.0375% (fails)
     - not built
   * - engine (unchanged)
     - 1.0%
     - 0.2504% / 0.1727%
     - 0.2654% / 0.1841%
     - 0.2654% / 0.1841%

The engine's figures are run rsp_top 22's. The engine does not change with the top's grid.

Not done
--------

- No top with the four-strap grid is built by ``make`` or signed off: the global-route stage
  has to run again with the mended guard (commit 96cd17e), and then the route, the closing ECO
  (threshold and boundary trim steps), the hand-off, the whole sign-off of the top, the
  project's flat scripts and the leakage ECO.
- The mended guard passed one session (334 buffers at 140 um, two hold passes), not a whole
  stage at its settings (100 um, 924 buffers), and the slew miss that it is for (run rsp_top
  21's closing ECO) is not yet judged on a build with it.
