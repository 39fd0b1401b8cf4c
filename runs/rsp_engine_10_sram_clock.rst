Engine 10: SRAM clock drivers and the closing ECO
=================================================

Run rsp_engine 09 routed the square engine with setup and slew met and left hold at the
SRAMs' write data to the closing ECO, which had never finished on that outline. This run
first ran that ECO on run 09's routed base, found the cause of its hold misses in the SRAMs'
clock, and then built the tree stage again with a driver for each SRAM group. The engine
signs off on the result.

Commands
--------

::

   make rsp_engine-eco RSP_ENGINE_CORES=8               # on run 09's routed base (commit 7d42d2d)
   # tree stage to routed base of the new tree, as a variant on run 09's placement (commit 5817154)
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/rsp_engine/config.mk WORK_HOME=build/rsp_engine \
     NUM_CORES=6 FLOW_VARIANT=sram do-cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route \
     do-5_route.sdc do-finish
   # the variant's tree stage and route copied to base, then
   make rsp_engine-eco RSP_ENGINE_CORES=6
   make rsp_engine-abstract RSP_ENGINE_CORES=4
   signoff run signoff/rsp_engine.toml --record

ECO on run 09's base
--------------------

The ECO now takes up every wire and routes the engine again from a whole global route (the
incremental global route of its earlier form had not ended after 99 minutes). On run 09's
routed base it took 40 minutes, with no overflow and no routing violation, and 43 minutes
with its report and GDS::

   [INFO FLW-0970] ECO before repair: setup WNS at SS 43.1 ps, hold WNS at FF -13.4 ps, 0 slew misses, worst slew slack 30.1 ps.
   [INFO FLW-0970] ECO after repair: setup WNS at SS 43.1 ps, hold WNS at FF 12.0 ps, 0 slew misses, worst slew slack 39.5 ps.
   [INFO FLW-0971] ECO changed 1096 cells and removed 0.
   [INFO FLW-0970] ECO after routing: setup WNS at SS 46.6 ps, hold WNS at FF -17.1 ps, 0 slew misses, worst slew slack 29.9 ps.
   hold buffers 4206, 306.6 um2, 8.4% of cell area

The new route undid the repair. Every miss was an SRAM's write data, and the worst path
shows why: the SRAM's clock buffer took 88.8 ps at FF for a wire of under 1 um::

   20.85  137.43 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   88.75  226.19 ^ clkbuf_sram_2/Y (BUFx12_ASAP7_75t_SL)
    1.78  227.97 ^ u_state_memory/g_range_sram[2].u_range_sram/u_macro/clk (fakeram_256x64)
   50.00  285.74   library hold time
         -18.36   slack (VIOLATED)

All six SRAM buffers hung on one branch net, ``clknet_2_0_0_clk_regs``, whose driver stands
at x 78 um and whose loads reach x 18 um. Routed, it was 180 um long (M5 60%, M4 38%) with
4.3 kohm and 25 fF, so its far buffers saw a slow, late edge. The tree stage had estimated
the gap's SRAMs at 4.8 ps after the registers' mean; on the routed base they sat 44 ps
after it at SS (300.6 ps against a mean of 256.7 ps), and the east pair 10 ps after it.

SRAM group drivers
------------------

Each group of SRAM buffers now has a driver of its own at its centre, and the driver's feed
is chosen up the branch to clock the group 10 ps ahead of the registers' mean at SS, since
the SRAMs' inputs need 50 ps of hold (Clocking, in the specification). The feed is now one
wire to one load::

   [INFO FLW-0986] SRAMs at 22.3 57.8 on clknet_2_0_0_clk_regs: 21.9 ps after the registers' mean at SS.
   [INFO FLW-0986] SRAMs at 22.3 57.8 on clknet_0_clk_regs: -3.7 ps after the registers' mean at SS.
   [INFO FLW-0983] 4 SRAM clock pins on buffers of their own, fed from clknet_0_clk_regs, -3.7 ps from the registers' mean at SS.
   [INFO FLW-0983] 2 SRAM clock pins on buffers of their own, fed from clknet_0_clk_regs, -8.8 ps from the registers' mean at SS.

.. list-table:: Run 09's tree and the new one, same placement
   :header-rows: 1

   * - Stage
     - Run 09 (one net for all SRAM buffers)
     - Run 10 (a driver for each group)
   * - tree stage: setup at SS, hold buffers
     - +12.6 ps, 3,139 (6.5%)
     - +16.1 ps, 2,843 (5.9%)
   * - global route: worst hold at FF (an SRAM's write data), its clock at the SRAM
     - -24.3 ps, 243.5 ps
     - -6.7 ps, 224.4 ps
   * - routed base, final report: setup at SS, hold at FF
     - +43.1 ps, -13.4 ps
     - +32.3 ps, +2.1 ps
   * - after the closing ECO: setup, hold, hold buffers
     - +46.6 ps, -17.1 ps, 4,206 (8.4%)
     - +33.5 ps, +3.4 ps, 3,613 (7.3%)
   * - Liberty view's clock tree paths at SS
     - 224.9 to 300.7 ps
     - 224.1 to 289.0 ps

The detailed route of the new tree took 37 minutes on 6 threads and ended with no violation.
The ECO changed 783 cells, routed the engine again and ended with 0 slew misses.

Sign-off
--------

The whole sign-off command ran on the ECO'd engine (8 minutes 44 seconds). Every check
passed except two bookkeeping items: the pending row ``rsp_engine:slack`` had nothing left
to cover, and the figures differed from runs/signoff.csv, which still held run 08's. The row
was removed and the command run again with ``--record``::

   figures: ... die_area_um2=13354 core_area_um2=13106 cell_area_um2=3622.9 wire_length_um=2.1601e+05 power_mw=33.05 period_ns=1.25 setup_slack_ns=0.033469 hold_slack_ns=0.003403
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed

The result of that recorded run is under Sign-off in the README. The abstract that the top
reads was written again from this database, one corner to a session. Its obstruction on M1
to M4 now starts at y 0.175 um where run 09's started at 0.517 um, since the bloated
obstruction follows the routed shapes; the top of run rsp_top 11 was routed against run
09's view and handed off against this one (runs/rsp_top_11_grid_and_hold.rst).

Not done
--------

The engine's internal spread is still 224 to 289 ps from its clock pin at SS, and its
latest sinks are now registers. The feed of each SRAM group is still a 60 to 70 um wire
from the tree's root, so its delay rests on the global router's choice of layers.

.. figure:: images/rsp_engine_10_route.png
   :width: 60%

   The ECO'd engine of run rsp_engine 10 (make rsp_engine-images-final).
