Top 08: whole flow, closing ECO and first whole sign-off of the ECO'd top
=========================================================================

The build machine was replaced between sessions, so the top was built again from its
sources, on the engine of run rsp_engine 08, through the committed flow to the closing ECO,
the hand-off database and GDS, and the whole sign-off command ran on it. It is the first
top whose closing ECO finished.

Commands
--------

Commit f20c929 up to the routed base, 8 threads, one stage at a time::

   make rsp_top-place rsp_top-cts rsp_top-grt rsp_top-route rsp_top-final

and commit 5b2baae for the closing ECO, its hand-off database and GDS (``make rsp_top-eco``).
Until the routed base, the top read the engine's views written from the engine's routed
base; the views of the engine's ECO'd database replaced them before ``rsp_top-final``. Two
changes were new in this run. The tree stage estimated clock wires at rates fitted to the
extracted trial of run rsp_top 06 (commit 83d2d49), and the global-route stage left its
repair to the closing ECO (commit f20c929), since that repair had taken 80 minutes in run
rsp_top 07 while the ECO repairs on extracted parasitics in minutes.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - synthesis to placement
     - setup +13.9 ps (ideal clocks); 24,170 strip cells legalized and held
     - 11 min
   * - clock tree
     - taps 362.8 to 370.0 ps at SS (spread 7.2), 263.9 to 273.3 at FF (spread 9.4); top
       registers 755.8 to 807.3 ps at SS; six pad buffers on every engine's clock pin
       (pins at 508.0 to 513.5 ps)
     - 5 min
   * - tree-stage repair
     - setup +11.8 ps; hold before repair -91.7 ps at FF on 8,277 endpoints, after
       4,437 buffers -68.2 ps (TNS -22.5 ns), ``RSZ-0064``
     -
   * - global route, no repair
     - 0 overflow after 32 extra iterations, 1,276,855 um; setup -318.7 ps, 3,045 slew
       misses, 801 hold misses on global-route parasitics
     - 39 min
   * - detailed route
     - 15,452 violations after the first pass, 0 after the seventeenth; 1,162,480 um and
       515,367 vias
     - 38 min

With clock wires estimated at their routed rates, the tree stage now reads the taps and the
top's registers about 75 and 140 ps later than with the wide-wire estimate of run rsp_top 05
(taps 287 to 295 ps, top registers 624 to 669 ps), close to what the trial route of run
rsp_top 06 measured after extraction. The padding therefore put six pads on every engine's
pin, where run rsp_top 05 had put three. The tree-stage hold repair stopped with
``RSZ-0064`` on input ports (``scan_in``) whose budgets are set against a register's clock
pin: such a path gets no common-path credit, so the 5% derate on the whole shared tree
(about 550 ps at FF) shows as hold. The closing ECO repaired these paths.

Closing ECO
-----------

The first ECO of this run read the base's constraints without the flow's hold exception
from ``axi_clk``, as the ECO of run rsp_top 07 had. Its repair stalled::

   [INFO FLW-0950] ECO before repair: setup WNS at SS -282.7 ps (TNS -7997.4), hold WNS at FF -111.7 ps (TNS -42807.2), 3231 slew misses, worst slew slack -694.5 ps.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0950] ECO after repair: setup WNS at SS 5.1 ps (TNS 0.0), hold WNS at FF -73.8 ps (TNS -3901.2), 5 slew misses, worst slew slack -14.6 ps.

The worst hold path went from the register block (``axi_clk``) into the configuration
bridge and read -307.7 ps at SS. Its report shows the cause: in the SS scene the launch
clock's path through the H-tree carries fast-corner delays up to the divider
(``htree_trunk_1`` 28.1 ps against 44.1 ps for ``core_clk`` in the same scene), so the
divided clock's latency mixes the two corners. The trial route's sign-off, one corner at a
time, had read -62 ps on such a path. Hold repair works on the worst endpoint first, and it
could not mend a miss that exists only in this session, so it stopped after its first pass.
That ECO was stopped six minutes in, before its reroute. The ECO now keeps the flow's
exceptions (commit 5b2baae)::

   [INFO FLW-0957] 149 clock leaf nets split.
   [INFO FLW-0950] ECO before repair: setup WNS at SS -282.7 ps (TNS -7997.4), hold WNS at FF -71.4 ps (TNS -29801.0), 3231 slew misses, worst slew slack -694.5 ps.
   [INFO RSZ-0038] Inserted 1406 buffers in 1371 nets.
   [INFO FLW-0950] ECO after repair: setup WNS at SS 5.1 ps (TNS 0.0), hold WNS at FF 2.2 ps (TNS 0.0), 5 slew misses, worst slew slack -14.6 ps.
   [INFO FLW-0951] ECO changed 6519 cells and removed 96.
   [INFO FLW-0962] ECO takes up the wires of 44419 nets and routes the top again.
   [INFO GRT-0303] Global routing runtime = 00:31:20
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] ECO after routing: setup WNS at SS -282.9 ps (TNS -9215.3), hold WNS at FF -27.0 ps (TNS -971.7), 1100 slew misses, worst slew slack -615.8 ps.
   [INFO FLW-0961] Hand-off database: 8 engines on their abstract, M5 obstructed over 99% of each.

The whole reroute took 1,330,953 um of wire at global routing, against 1,276,855 um for the
base, and left slews that the repair had mended. The flow's final report of the hand-off database reads setup
-17.1 ps at SS and hold -40.8 ps at FF, and slews up to 869 ps (limit 320) on buffers that
the ECO's slew repair had placed (``place19916`` and others); the ECO's own line after
routing reads setup -282.9 ps. Sign-off, below, agrees with the ECO's line (-282.9 ps). (Found during run rsp_top 09: the
hand-off database is read from DEF and keeps no hierarchy, so the final report's read_spef
finds none of the nets inside the units, warning ``STA-1650`` for each, and times them with
no wire at all.) The ECO took 78 minutes, 31 of them in
global routing and about 35 in detailed routing.

Hold from ``axi_clk`` into ``core_clk`` is left to sign-off, which reads it one corner at
a time.

The grid is made again by the ECO from the current pdn.tcl, whose M5-to-M8 stacks keep to
eight cuts (commit b0e802d). In a trial DRC of the run-07 ECO's database, stacks of ten cuts
had left M6 landing pads 0.756 um tall, over the rule's 0.64 um for a vertical M6 shape
(``M6.W.2``, 778 markers in the windows checked); eight cuts make them 0.60 um. pdngen
reports ``PDN-0195`` (seven vias between M2 and M5 removed at (2.04, 0.275) um for VSS), at
the die's south-west corner, as in that earlier ECO.

The H-tree's nets are not where the specification puts them. Of the 1,758 um of wire on the
24 nets with the H-tree's rule in the ECO'd database, 72% is on M4, 12% on M5, 7% on M2 and
M3 and only 8% on M6 and M7 (the routed base is the same). The global router takes the rule's
width and spacing but chooses among all clock layers (M4 to M7), and nothing in the flow
keeps these nets on M6 and M7. The fitted estimate of 26 ohm per um for these nets describes
that routing.

.. image:: images/rsp_top_08_eco_route.png

The routed top after the ECO (``make rsp_top-images-final``, hand-off database, supplies
hidden).

Whole sign-off
--------------

``signoff run signoff/rsp_top.toml --out build/signoff/rsp_top -j 10 --record``, 40 minutes,
of which drc took 31. The tool's own lines for what failed::

   FAIL  electrical   7 of 13 items passed, 146 s
           fail slew/func/SS: 1100 pins over; worst u_out_arbiter/g_engine[0].beat_data[54]$_DFF_P_/D 0.9358 ns (at most 0.32), place19916/A 0.8685 ns (at most 0.32)
   FAIL  slack        23 of 30 items passed, 153 s
           fail setup/func/SS: -0.28292 ns (at least 0), u_out_arbiter/g_engine[1].ack_pending[1]$_SDFFE_PN0P_/QN to u_out_arbiter/ack_register[36]$_DFF_P_/D; 146 of 20052 endpoints miss, by 9.213 ns in all
           fail hold/func/SS: -0.065225 ns (at least 0), u_axil_regs.result[2]$_SDFFE_PN0P_/QN to u_cfg_bridge.command_result[5]$_DFF_P_/SI; 134 of 20050 endpoints miss, by 4.932 ns in all
           fail hold/func/TT: -0.054946 ns (at least 0), u_axil_regs.s_axi_bvalid$_SDFFE_PN0P_/QN to u_cfg_bridge.done$_SDFFE_PN0P_/SI; 163 of 20050 endpoints miss, by 4.307 ns in all
           (the command prints three failed items of each check; report.json lists all,
           among them hold/func/FF: -0.049025 ns, u_axil_regs.s_axi_bvalid$_SDFFE_PN0P_/QN
           to u_cfg_bridge.done$_SDFFE_PN0P_/SI, 351 of 20050 endpoints, and the same hold
           misses in shift mode at every corner)
   FAIL  clocks       11 of 13 items passed, 341 s
           fail slew/func/TT: 91.273 ps (at most 60), u_out_arbiter/g_engine[3].beat_data[198]$_DFF_P_/CLK; 9 of 9350 pins over
   FAIL  ir           0 of 2 items passed, 710 s
           fail drop/VDD: 3.5827 % (at most 2), 25.1 mV at u_engine_6 (357.336, 187.164)
           fail drop/VSS: 4.4081 % (at most 2), 30.9 mV at htree_tap_7 (495.342, 133.65)
   PASS  drc          3 of 3 items passed, 1833 s
   SIGNOFF FAIL rsp_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against the trial route's sign-off (run rsp_top 06), grid, macros, drc, structure and the
record now pass. Hold fails at every corner, FF included (an earlier version of this record
said that FF passed; it read only the three items that the command prints). The run's 21 figures were
written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rsp_top 06 (trial, unrepaired)
     - This run
   * - setup at SS
     - -287.9 ps, 107 endpoints
     - -282.9 ps, 146 endpoints
   * - hold at SS / FF
     - -62.0 / -89.7 ps
     - -65.2 / -49.0 ps
   * - slew misses at SS
     - 2,714
     - 1,100
   * - leaf clock slew at TT
     - 77 pins over
     - 9 pins over
   * - static IR drop
     - not measured (74 cells without supply)
     - 3.58% on VDD, 4.41% on VSS (limit 2% for the top)
   * - drc
     - fail
     - pass

The project's scripts after it (``python3 scripts/signoff/run_all.py --skip-command``)::

   flat_timing              OPEN     flat_timing: FAIL setup WNS -282.9 ps, hold WNS -65.2 ps (func SS setup, func SS hold, func FF hold, shift SS hold, shift FF hold negative)
   insertion_delay          OPEN     insertion_delay: FAIL axi_clk SS 742, core_clk SS 867, axi_clk FF 535, core_clk FF 624 ps (limits core_clk 600, axi_clk 700)
   clock_skew_hierarchy     OPEN     clock_skew_hierarchy: FAIL axi_clk SS spread 5, core_clk SS spread 69, boundary SS 267, axi_clk FF spread 4, core_clk FF spread 93, boundary FF 173 ps (limit 100)
   tap_spread               PASS     tap_spread: PASS spread SS 9.7, FF 12.0 ps (limit 15)
   hold_buffer_area         OPEN     hold_buffer_area: FAIL rsp_engine 9.20%, rsp_top 15.37% (limit under 10%)
   slvt_share               PASS     slvt_share: PASS rsp_engine 17.76%, rsp_top 0.00% (limit 35%)
   scan_chains              PASS     scan_chains: PASS engine 8 chains of 520 to 520 flops, top 80 chains of 520 to 585 flops (limit 800)
   engine_utilization       PASS     engine_utilization: PASS 54.23% at synthesis, 60.07% routed (start 54 +- 1.5%)

Flat hold at FF (-49.0 ps) is on the same path as the top's own sign-off, from the register
block on axi_clk into the configuration bridge. The worst boundary hold is -33.1 ps at FF,
on the engines' ``res_data`` into the arbiter's beat registers, with about -172 ps of clock
skew (build/signoff/flat/func_FF/boundary_hold.rpt). (An earlier version of this record put
the -49.0 ps on those boundary paths.) ``make scan-shift`` passed on both ECO'd
databases (80 chains at the top) and ``make xcheck`` on the synthesized netlists.

Diagnosis and next steps
------------------------

- Setup and slew: the ECO's repair met setup on its estimates (+5.1 ps), but the whole
  reroute of the congested east strip gave the result buses long detours, and the slew
  buffers that the repair had placed now drive up to 936 ps. A repair after the reroute, on
  its own extraction, followed by an incremental route of what it changes, is the next step
  of the ECO.
- Hold from ``axi_clk``: left to sign-off by design of this ECO. It needs a repair in a
  session that holds one corner, or delay cells placed by script on the register block's
  scan paths into the bridge.
- Insertion and boundary skew: see the tree-stage trials on this run's placed top
  (runs/rsp_top_08_tree_trials.rst) and the H-tree's layers above.
- IR drop: the worst VSS point is the H-tree tap of engine 7 in the central channel, the
  worst VDD point inside engine 6. Where the drop comes from was not read.
- Not run: the routed picture of the engines, and any comparison of the hand-off database
  with the routing view beyond the tool's macros check.
