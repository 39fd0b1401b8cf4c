Top 09: new grid and tree, whole flow, closing ECO and sign-off
===============================================================

The second whole top run: the grid changed for the drop that run rsp_top 08's sign-off
measured, the tree changes of the tree-stage trials (runs/rsp_top_08_tree_trials.rst) were
routed for the first time, and the engine's ECO'd views (run rsp_engine 08) were read from
the start.

Commands
--------

8 threads, one stage at a time, on the engine of run rsp_engine 08::

   make rsp_top-place                        # commit d32fc52
   make rsp_top-cts                          # commit 7c0adaa (after the stop below)
   make rsp_top-grt RSP_TOP_VARIANT=grtc MIN_CLK_ROUTING_LAYER=M4 \
     GLOBAL_ROUTE_ARGS="-congestion_iterations 40 -congestion_report_iter_step 10 -verbose -allow_congestion"
   make rsp_top-route rsp_top-final          # on the global route of variant grtc
   make rsp_top-eco RSP_TOP_ECO_TOUCHUP=0    # commit db1f52d

The global route of the base variant (commit 7c0adaa, clock nets without registers on M6
and M7) ended its 40 passes with 11 overflows on M6 and stopped (``GRT-0116``). The route
that the run kept was made in a variant of its own from the same tree (``4_cts.odb``) with
M4 as the clock nets' lowest layer, as in run rsp_top 08, and copied into the base; commit
db1f52d makes M4 the default again, so the committed flow gives that route. Placement is
the same either way, since before the tree no clock net is without registers (by reasoning;
placement was not run again). ``-allow_congestion`` was not needed: that route ended with no
overflow.

Grid
----

Run rsp_top 08's sign-off read 25.1 mV of drop on VDD, inside the engines of row 1, and
30.9 mV on VSS at the clock tap of engine 7 (limit 2%, 14 mV). Its voltage files showed the
two causes. Sign-off's drop analysis draws an engine's whole current (32.6 mW each) from the
middle of each of its 47 M5 power pins, and the M8 pairs then stood 3 to 12 um away from the
engines' middles (rows 0 and 1), so the current ran along 0.12 um M5 straps. And the top's
M5 straps stopped at the engines' halo of 1.08 um, short of the last rail of each row next to
an engine, so those rows drew their ground along M1 and M2 from the strips; the tap of engine
7 stands in such a row. A scratch session on that routed top (the grid taken up and made
again from a changed pdn.tcl, the instance powers of that sign-off, ``analyze_power_grid``
with the M9 straps as sources; the session's script is not kept) read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run rsp_top 08's (M8 pairs every 21.6 um, halo 1.08 um)
     - 25.1 mV
     - 30.6 mV
   * - M8 pairs every 20.464 um across the engines' middles, halo 0.27 um
     - 9.6 mV, at the engines
     - 10.5 mV, at the engines

That grid is commit d32fc52 (doc/specification.rst, Power grid).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis to placement
     - as run rsp_top 08 (same RTL and settings)
     - 10 min
   * - clock tree
     - taps 362.8 to 371.1 ps at SS (spread 8.3), 263.9 to 273.9 at FF (spread 10.1); top
       registers 704.0 to 755.8 ps at SS; three pad buffers on every engine's clock pin
       (pins at 435.2 to 440.6 ps); estimated insertion 756.6 ps at SS
     - 5 min
   * - tree-stage repair
     - hold before repair -102.6 ps at FF (6,993 endpoints under 0); after 8,530 buffers
       the resizer's buffer limit (``RSZ-0060``), -46.6 ps at FF (TNS -11.5 ns)
     -
   * - global route, no repair
     - 0 overflow after 40 passes, 1,390,479 um; setup -460.9 ps on global-route parasitics
     - 48 min
   * - detailed route
     - 16,569 violations after the first pass, 0 after 21 passes; 1,260,990 um and
       582,144 vias
     - 32 min
   * - final report of the base
     - setup -499.7 ps at SS
     - 4 min

The first tree stage of this run (commit d32fc52) stopped with ``RSZ-0060`` after 8,530 hold
buffers, stuck at -46.6 ps on ``u_out_arbiter/g_engine[7].beat_data[145]$_DFF_P_/D``. Run
rsp_top 08 had needed 4,437 and stopped with ``RSZ-0064`` at -68.2 ps. The tree stage now
ends its repair at that limit and goes on (commit 7c0adaa); the ECO repairs hold again.

Closing ECO
-----------

``make rsp_top-eco RSP_TOP_ECO_TOUCHUP=0`` (commit db1f52d: the ECO with its whole reroute,
as in run rsp_top 08, without the touch-up, whose trials had not routed to the end;
runs/rsp_top_09_touchup_trials.rst)::

   [INFO FLW-0957] 150 clock leaf nets split.
   [INFO FLW-0950] ECO before repair: slow setup -499.7 ps (TNS -22211.9), hold -22.8 ps (TNS -414.7); fast setup 213.2 ps (TNS 0.0), hold -48.4 ps (TNS -13785.6); 3288 slew misses, worst slew slack -803.9 ps.
   [INFO RSZ-0038] Inserted 1248 buffers in 1246 nets.
   [INFO RSZ-0032] Inserted 2625 hold buffers.
   [INFO FLW-0950] ECO after repair: slow setup 14.2 ps (TNS 0.0), hold 4.8 ps (TNS 0.0); fast setup 249.3 ps (TNS 0.0), hold 4.0 ps (TNS 0.0); 30 slew misses, worst slew slack -90.0 ps.
   [INFO FLW-0951] ECO changed 4221 cells and removed 196.
   [INFO FLW-0962] ECO takes up the wires of 49123 nets and routes the top again.
   [INFO FLW-0931] M8 pairs every 20.464 um from 1.918 um; engine middles at 64.380 and 187.164 um.
   [INFO GRT-0018] Total wirelength: 1490975 um
   [INFO GRT-0303] Global routing runtime = 01:13:17

The ECO's global route needed all 40 of its passes to clear its overflow (303 overflowed
cells after 10, 182 after 20, 31 after 30, none at the end), 73 minutes against 31 in run
rsp_top 08, and it took 7% more wire than the base's (1,390,479 um).

Its detailed route went from 21,304 violations after the first pass to none after the
eighth (1,340,232 um, 669,014 vias, against 1,260,990 um for the base). Then::

   [INFO FLW-0950] ECO after routing: slow setup -528.9 ps (TNS -25590.6), hold -4.5 ps (TNS -4.5); fast setup 106.1 ps (TNS 0.0), hold -77.3 ps (TNS -13496.7); 1226 slew misses, worst slew slack -923.2 ps.

As in run rsp_top 08, the whole reroute undid the repair, and by more: setup from +14.2 to
-528.9 ps, hold at FF from +4.0 to -77.3 ps, slew misses from 30 to 1,226. The ECO took
about 115 minutes, 73 of them in its global route. The next step is the touch-up on this
route's own parasitics, routed without a second whole reroute; its trials are in
runs/rsp_top_09_touchup_trials.rst.

.. image:: images/rsp_top_09_eco_route.png

The routed top after the ECO (``make rsp_top-images-final``, hand-off database, supplies
hidden). M6 (pink) is densest over the east column of engines and the east strip, where the
arbiter's result buses run.

Sign-off, in part
-----------------

Time allowed only some of the checks on this run, not the whole command:
``signoff run signoff/rsp_top.toml --out build/signoff/rsp_top -j 14 --only
ir,slack,clocks,electrical,grid,macros``, then ``--only drc -j 10`` with its own ``--out``
(build/signoff_drc/rsp_top); a run with ``--only`` is no sign-off. lvs and the other checks
were not run on this top. The project's scripts (flat timing, insertion, skew, taps, hold buffers)
were not run on it either; signoff/pending keeps run rsp_top 08's figures. The tool's own
lines::

   PASS  grid         7 of 7 items passed, 45 s
   PASS  macros       7 of 7 items passed, 46 s
   FAIL  electrical   1 of 13 items passed, 98 s
           fail slew/func/SS: 1226 pins over; worst u_out_arbiter/g_engine[0].beat_data[7]$_DFF_P_/D 1.243 ns (at most 0.32), place21184/A 1.235 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_out_arbiter/_21943_/Y 46.51 fF (at most 46.08)
   FAIL  slack        22 of 30 items passed, 99 s
           fail setup/func/SS: -0.52886 ns (at least 0), u_out_arbiter/g_engine[1].ack_pending[1]$_SDFFE_PN0P_/QN to u_out_arbiter/ack_register[34]$_DFF_P_/D; 199 of 20052 endpoints miss, by 25.59 ns in all
           fail hold/func/SS: -0.035068 ns (at least 0), u_axil_regs.cmd_seq[13]$_SDFFE_PN0P_/QN to u_cfg_bridge.command_result[13]$_DFF_P_/SI; 64 of 20050 endpoints miss, by 1.311 ns in all
           fail setup/func/TT: -0.085523 ns (at least 0), u_out_arbiter/g_engine[1].ack_pending[1]$_SDFFE_PN0P_/QN to u_out_arbiter/ack_register[47]$_DFF_P_/D; 6 of 20052 endpoints miss, by 0.3184 ns in all
           fail hold/func/TT: -0.036303 ns (at least 0), u_engine_6/res_data[63] to u_out_arbiter/g_engine[6].beat_data[63]$_DFF_P_/D; 125 of 20050 endpoints miss, by 1.764 ns in all
           fail hold/func/FF: -0.077282 ns (at least 0), u_engine_6/res_data[63] to u_out_arbiter/g_engine[6].beat_data[63]$_DFF_P_/D; 756 of 20050 endpoints miss, by 15.02 ns in all
           (shift mode: the same hold misses)
   FAIL  clocks       11 of 13 items passed, 237 s
           fail slew/func/TT: 142.59 ps (at most 60), u_out_arbiter/g_engine[7].beat_data[186]$_DFF_P_/CLK; 59 of 9350 pins over
   PASS  drc          3 of 3 items passed, 1556 s
           note: the deck ran on 300 of the die's 1500 windows; --seed draws others
           note: 159406 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 291 s
           (drop/VDD: 1.3696 % (at most 2), 9.59 mV at u_engine_2 (357.336, 64.38);
            drop/VSS: 1.5054 % (at most 2), 10.5 mV at u_engine_1 (219.912, 64.385))

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rsp_top 08
     - This run
   * - static IR drop (limit 2% for the top)
     - 3.58% on VDD, 4.41% on VSS
     - 1.37% on VDD, 1.51% on VSS, at the engines as the scratch session foresaw
   * - setup at SS
     - -282.9 ps, 146 endpoints
     - -528.9 ps, 199 endpoints
   * - hold at SS / TT / FF
     - -65.2 / -54.9 / -49.0 ps
     - -35.1 / -36.3 / -77.3 ps
   * - slew misses at SS
     - 1,100
     - 1,226
   * - leaf clock slew at TT
     - 9 pins over, 91.3 ps
     - 59 pins over, 142.6 ps

The grid now passes ``ir``. Hold at FF moved to the engines' ``res_data`` into the
arbiter's beat registers (-77.3 ps, 756 endpoints), the boundary paths whose clock skew
the flat scripts measured on run rsp_top 08; the register block's scan paths into the
bridge still miss at SS (-35.1 ps). Setup, slew and the leaf clocks are worse than in run
rsp_top 08, all on the east strip's result paths and the arbiter's leaf nets after the
ECO's reroute.

The project's scripts after it (``python3 scripts/signoff/run_all.py --skip-command``, on
this run's top and run rsp_engine 08's engine)::

   flat_timing              OPEN     flat_timing: FAIL setup WNS -528.9 ps, hold WNS -83.9 ps (func SS setup, func SS hold, func FF setup, func FF hold, shift SS hold, shift FF hold negative)
   insertion_delay          OPEN     insertion_delay: FAIL axi_clk SS 730, core_clk SS 857, axi_clk FF 532, core_clk FF 639 ps (limits core_clk 600, axi_clk 700)
   clock_skew_hierarchy     OPEN     clock_skew_hierarchy: FAIL axi_clk SS spread 6, core_clk SS spread 159, boundary SS 268, axi_clk FF spread 6, core_clk FF spread 174, boundary FF 277 ps (limit 100)
   tap_spread               FAIL     tap_spread: FAIL spread SS 32.8, FF 28.7 ps (limit 15)
   hold_buffer_area         OPEN     hold_buffer_area: FAIL rsp_engine 9.20%, rsp_top 16.61% (limit under 10%)
   slvt_share               PASS     slvt_share: PASS rsp_engine 17.76%, rsp_top 0.00% (limit 35%)
   scan_chains              PASS     scan_chains: PASS engine 8 chains of 520 to 520 flops, top 80 chains of 520 to 585 flops (limit 800)
   engine_utilization       PASS     engine_utilization: PASS 54.23% at synthesis, 60.07% routed (start 54 +- 1.5%)

``tap_spread`` now misses (32.8 ps at SS against 15; 9.7 ps in run rsp_top 08), although
this run's tree stage estimated 8.3 ps; which taps are late, and why, was not read. The
skew among the top's registers doubled (159 ps at SS against 69). Insertion fell by 10 ps at
SS, far less than the 73 ps that the tree-stage trials estimated for the tree changes (no
root buffers below the strip roots, a first buffer on each leg, ICGx4 gates).
``tap_spread`` is now listed in signoff/pending; the other misses are as in run rsp_top 08,
with this run's figures.

Diagnosis and next steps
------------------------

- IR: passes with the new grid.
- Setup, slew and the leaf clocks: the ECO's whole reroute undoes its repair (7% more wire
  than the base, east strip). A second repair on the reroute's own parasitics is needed,
  routed without another whole reroute (runs/rsp_top_09_touchup_trials.rst).
- Hold: the register block's scan paths into the bridge need a one-corner repair (the
  touch-up's slow step repairs them); the engines' result paths into the arbiter need the
  boundary skew down.
- Clock: the tree changes are to be judged on the extracted tree (tap spread and register
  skew regressed); the H-tree stays off M6 and M7.
- Not run on this run: lvs and every other check left out of the ``--only`` list above, and
  ``make scan-shift`` and ``make xcheck``.
