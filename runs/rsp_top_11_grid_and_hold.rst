Top 11: grid off the engines, axi_clk hold, shorter leaves
==========================================================

Run rsp_top 10 left four classes of misses that each had a cause in the flow: the top's M5
straps over the engines (drc), hold into and out of axi_clk (left out of every two-corner
repair), register clock pins over 60 ps at TT in the east strip, and slew after routing.
This run rebuilt the top from synthesis with a fix for each, against the views of run
rsp_engine 09's routed base, and was handed off against those of run rsp_engine 10.

Commands
--------

From commit 630b5b2 (the grid, hold and leaf changes are in commits 31f3156 to 630b5b2)::

   make rsp_top-place rsp_top-cts rsp_top-grt rsp_top-route RSP_TOP_CORES=8
   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base do-finish     # the engine's GDS was being rebuilt
   make rsp_top-eco RSP_TOP_ECO_ROUTE=incremental                  # trial, not used
   make rsp_top-eco RSP_TOP_ECO_ROUND1=0                           # hand-off of the routed base
   signoff run signoff/rsp_top.toml
   # second build, from commit 9163c4b (the engine's outline view)
   make rsp_top-place rsp_top-cts rsp_top-grt rsp_top-route rsp_top-final RSP_TOP_CORES=12
   make rsp_top-eco RSP_TOP_CORES=12 RSP_TOP_ECO_ROUND1=0
   signoff run signoff/rsp_top.toml

Grid
----

A read of run 10's drc markers against the merged GDS found every one of the 417 within
30 nm of a top M5 strap edge inside an engine. The routing view obstructs only the engines'
north bands on M5, and the blockage over the rest was made after the grid, so the grid's
M5 straps ran from the south into every engine, over the engine's own M5 signal wires
(196 to 259 nets lay fully under a strap in each engine: shorts that drc does not report).
The engine's GDS alone, cut to the same area, had no marker. The grid script now makes the
blockage first. On this run's floorplan:

.. list-table::
   :header-rows: 1

   * - Blockage
     - Top M5 wires inside an engine
     - M5 to M6 via stacks inside the engines
   * - after the grid (run 10)
     - 236
     - 4,620
   * - before the grid
     - 0
     - 3,440 (all onto the engines' supply straps)

Tree stage
----------

The first tree stage stopped in its repair with ``EST-0104`` (inconsistent parasitics):
the supply connection of the new engine pads left the estimate marked invalid. The clock
is now estimated again after it. The leaf clusters hold 18 registers instead of 30: the
east strip's result entries are 13 to 19 um wide and 75 to 105 um tall, the tree builder's
diameter never binds there, and leaves of 30 spanned up to 120 um.

::

   [INFO FLW-0992] Engines' registers against the top's before padding: -44.9 ps at SS, -61.3 ps at FF.
   [INFO FLW-0930] 3 pad buffers each ahead of the engines; engines' registers against the top's +27.0 ps at SS, -19.3 ps at FF.
   slow taps: 266.4 266.1 269.3 268.9 266.4 266.1 269.3 268.9 270.3 ps, spread 4.2 ps; top registers' mean arrival 569.9 ps
   slowest clock edge at a top register 42.7 ps
   slow insertion 642.5 ps, the later of the top's latest register and the engines' (pin plus 301 ps)
   timing slow: setup WNS 26.6 ps, TNS 0.0 ps, hold WNS 15.8 ps, TNS 0.0 ps
   timing fast: setup WNS 234.8 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps

The slowest clock edge at a top register fell from 69.9 ps (run 10) to 42.7 ps at SS. The
tree stage inserted 3,839 hold buffers. The engine's register latency now comes from its
routed base (257 ps at SS against 268 at its tree stage), which took a third pad behind
each engine tap, so the estimate of insertion rose from 638 to 642.5 ps.

Global route
------------

The stage repaired setup to 40 ps and slew with 20% of margin, and then ran its two
one-corner hold sessions (13.9 minutes in all, no overflow, 1,033,062 um)::

   [INFO RSZ-0038] Inserted 506 buffers in 458 nets.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0950] ECO hold step at fast, before repair: fast setup 270.2 ps (TNS 0.0), hold -28.2 ps (TNS -1692.9); 0 slew misses, worst slew slack 67.7 ps.
   [INFO RSZ-0032] Inserted 212 hold buffers.
   [INFO FLW-0950] ECO hold step at fast, after repair: fast setup 270.2 ps (TNS 0.0), hold 4.1 ps (TNS 0.0); 0 slew misses, worst slew slack 67.7 ps.
   [INFO FLW-0950] ECO hold step at slow, before repair: slow setup 52.3 ps (TNS 0.0), hold 9.1 ps (TNS 0.0); 0 slew misses, worst slew slack 27.3 ps.

The fast session found the 84 axi_clk endpoints that the two-corner session cannot time,
and repaired them. Detailed routing took 25.5 minutes and left one M2 spacing violation
against engine 0's obstruction at (20.54, 118.21) um; the final report read +51.7 ps of
setup, 42 slew misses (worst 377 ps) and 16 hold misses with both corners loaded.

Closing ECO
-----------

The ECO in its incremental mode split 46 leaf nets, changed 261 cells and repaired the
slew to 14 misses, but its detailed route stayed at 12,543 violations (5,352 shorts) through
all 64 passes after one restart on ``DRT-1231``, so its database was not used. The cause was
not traced. The top was handed off from its routed base (``RSP_TOP_ECO_ROUND1=0``), and the
flow's default ECO is still the whole reroute.


Sign-off of the hand-off
------------------------

The whole sign-off command ran on the hand-off database. It was stopped during drc, once
the routing and lvs checks had shown shorts; its other checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Run rsp_top 10 (routed base)
     - Run rsp_top 11 (hand-off of the routed base)
   * - macros
     - fail (the view the layout was made with)
     - pass
   * - clocks (register clock pins at most 60 ps at TT)
     - 34 pins over, worst 71.7 ps
     - pass
   * - slack: setup at SS
     - -6.4 ps
     - met
   * - slack: hold
     - -30.6 ps at SS, -29.0 ps at FF (register block into the bridge)
     - -43.7 ps at SS on 3 scan_in paths; -25.9 ps at FF on 84 paths from input ports
   * - electrical: slew at SS
     - 380 pins over, worst 398 ps
     - 40 pins over, worst 383 ps (18 at FF, 1 at TT)
   * - ir, grid, power, bench, mutants, gatesim, equiv
     - pass (ir 0.58%)
     - pass
   * - routing, lvs
     - not run
     - fail: 73 spacing and short markers and 6 shorts, all at the engines' south and north
       edges or into engines 5 and 7

The hold misses are no longer the register block's paths: the one-corner sessions repaired
those. They run from input ports (``axi_phase``, ``scan_in``, ``seg_in_data``) into their
first registers. Each port's input delay counts from the register nearest the top's mean
clock arrival (at FF, an arbiter register at 362.9 ps), and the divider's phase register sits
behind the west strip's branch pads at 429.9 ps. The flow's own hold repair did not see these
paths: its constraints keep the reference register that the tree stage chose
(``u_out_arbiter/g_engine[0].beat_data[43]``, in 5_1_grt.sdc), while sign-off picks the
register nearest the mean on the final layout at each corner on its own.

The shorts come from the engine's view. The top was routed against the view of run
rsp_engine 09's routed base, whose obstructions started 0.517 um inside the engine's south
edge, and handed off against run rsp_engine 10's, whose obstructions start at 0.175 um,
where the new engine has its own wires. The engine's abstract now obstructs its whole
outline on every layer (commit in flow/rsp_engine/abstract.tcl), so that the view no longer
moves with the engine's route, and the top was built again against it (below).

Second build against the engine's outline view
-----------------------------------------------

The top was built again from synthesis against the view of run rsp_engine 10 with
obstructions over the whole outline (commit 9163c4b), on 12 threads: placement 10.9
minutes, tree stage 3.0, global route with its hold sessions 12.4, detailed route 18.5,
final report 3.6, hand-off 3.3. The tree stage padded as before (``FLW-0930``: three pads
behind each engine tap, engines +27.8 ps at SS and -18.7 ps at FF against the top's
registers) and inserted 3,873 hold buffers; the fast hold session again found and repaired
the axi_clk paths (213 hold buffers, -28.4 to +3.8 ps). The detailed route ended with no
violation (937,213 um), and the final report read +47.0 ps of setup, 31 slew misses and 7
hold misses with both corners loaded. The top was handed off from this routed base.

.. list-table:: Sign-off of the hand-off databases
   :header-rows: 1

   * - Check
     - First build
     - Second build
   * - macros, routing, lvs
     - macros pass; routing and lvs fail (shorts at the engines' edges)
     - pass
   * - slack: setup
     - met
     - met
   * - slack: hold (input ports into their first registers)
     - -43.7 ps at SS, -25.9 ps at FF (84 endpoints)
     - -23.5 ps at SS, -20.3 ps at FF (79 endpoints)
   * - electrical: slew at SS
     - 40 pins over, worst 383 ps
     - 31 pins over, worst 407.5 ps
   * - clocks: register clock pins at TT
     - pass
     - 2 pins over 60 ps, worst 76.3 ps (``ack_register[133]``)
   * - ir, grid, power, bench, mutants, gatesim, equiv, sdc, exceptions
     - pass
     - pass

The project's flat scripts then ran on the sign-off command's exports of both levels (the
commands of scripts/signoff/run_all.py, one after the other)::

   flat_timing: FAIL setup WNS 20.2 ps, hold WNS -11.0 ps (func FF hold, shift FF hold negative)
   insertion_delay: FAIL axi_clk SS 489, core_clk SS 633, axi_clk FF 359, core_clk FF 436 ps (limits core_clk 600, axi_clk 700)
   clock_skew_hierarchy: FAIL axi_clk SS spread 5, core_clk SS spread 114, boundary SS 97, axi_clk FF spread 6, core_clk FF spread 54, boundary FF 101 ps (limit 100)
   tap_spread: PASS spread SS 6.9, FF 6.2 ps (limit 15)
   hold_buffer_area: PASS rsp_engine 7.27%, rsp_top 4.96% (limit under 10%)
   slvt_share: PASS rsp_engine 20.10%, rsp_top 9.02% (limit 35%)
   scan_chains: PASS engine 8 chains of 520 to 520 flops, top 80 chains of 189 to 611 flops (limit 800)
   engine_utilization: PASS 54.12% at synthesis, 59.79% routed (start 54 +- 1.5%)

Flat setup is met for the first time on the square outline. Insertion is set by the top's
own tree, about 300 ps from its tap to its registers at SS, to which the engines are
padded, so it stays over 600 ps until that tree is shorter.

.. figure:: images/rsp_top_11_route.png
   :width: 90%

   The routed top of run rsp_top 11's second build as handed off (make rsp_top-images-final).
