Run rsp_top 24: release 1.6, the top with M8 straps in groups of four, signed off at SS
=======================================================================================

Release 1.6 is the build of commit bfe1d11: the top's grid of commit 0dcf411 (M8 straps in
groups of four, run rsp_top 23), the boundary-skew scripts of the top's clock tree (run rsp_top
21) and the long-wire guard at global route, built by ``make`` from an empty build folder. The
engine is release 1.3's flow and its databases equal release 1.3's.

Build
-----

A clone of main at commit 727c681 with an empty build folder, 15 cores::

   make rsp_engine-build                 # 6 threads, 08:22 to 10:17 (115 min)
   make rsp_top-build                    # 8 threads, 10:17 to 13:16, stopped in the closing ECO

The top's first build passed every stage through the route and the final report (global route without overflow, M6
21.64% of 3,383,247, M7 2.52%; the slow hold session's long-wire guard buffered 924 nets) and
stopped in the closing ECO's threshold step at SS::

   [INFO FLW-0950] ECO threshold step slow_func: slow setup 46.7 ps (TNS 0.0), hold 26.4 ps (TNS 0.0); 21 slew misses, worst slew slack -388.1 ps.
   [ERROR FLW-0812] 21 pins are over their slew limit at SS (func) after the threshold swaps.

A session of our own on the ECO's copy of the routed top (its extracted parasitics, the
functional constraints at SS, ``report_check_types -max_slew``) found all 21 pins to be inputs
of the guard's own buffers (``long_wire_201`` to ``long_wire_250``), each on a net from a
``TIELOx1`` cell at the top's west edge (x 17 to 20 um) to an engine's ``seg_data`` pin up to
460 um east: the dispatcher ties ``seg_data[63:59]`` and ``seg_data[95:88]`` to zero, and the
engines do not read those bits. 68 of the 924 buffers were on such nets. The engine
abstract's pins have no slew limit (the same session read 561 ps at ``u_engine_3/seg_data[92]``
and counted no miss there), and the buffers' inputs have one (320 ps): after route they read
up to 708 ps. The guard's slow hold session had already read
5 slew misses (worst -227.9 ps) after its slew repair, against 1 before the guard.

Commit bfe1d11 makes the guard leave a net alone whose driver has no signal input (a tie
cell): such a net holds a constant and never switches. In the same clone, pulled to bfe1d11,
``make rsp_top-build`` redid the global-route stage and all after it (``rsp_top grt: redone,
because flow/rsp_top/long_wires.tcl changed``), 8 threads, 15:05 to 17:15 (130 min):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - no overflow; M6 21.64% of 3,383,247, M7 2.52%; 1,066,107 um
   * - hold sessions
     - FF func and shift: hold -16.3 and -24.7 ps before repair, +8.0 ps after, no slew miss;
       SS func: 856 long wires buffered, slew repair 25 buffers in 17 nets, then setup +33.6 ps,
       hold +26.6 ps, 0 slew misses (1 before the guard)
   * - detailed route
     - 23,528 violations after the first pass, 0 at the end (39 min)
   * - closing ECO
     - boundary trim: 43 clock cells to another threshold; threshold step: 42 swaps; at SS setup
       +49.5 ps, hold +27.2 ps, 0 slew misses; at FF hold +5.7 ps (func), +5.6 ps (shift)

``make -n rsp_engine-build rsp_top-build`` at bfe1d11 reads every stage up to date.

Sign-off
--------

From the clone, at bfe1d11::

   signoff run -j 6 signoff/rsp_engine.toml --out build/signoff/rsp_engine                  # 23 min
   signoff run -j 6 signoff/rsp_engine-leakage.toml --out build/signoff/rsp_engine-leakage  # 24 min
   signoff run -j 6 signoff/rsp_top.toml --record --out build/signoff/rsp_top               # 54 min
   signoff run -j 6 signoff/rsp_top-leakage.toml --record --out build/signoff/rsp_top-leakage
   python3 scripts/signoff/run_all.py --skip-command
   python3 scripts/signoff/run_all.py --skip-command --variant leakage
   make power-tt-rsp_top power-tt-rsp_engine power-tt-rsp_top-leakage power-tt-rsp_engine-leakage

The engine's sign-off passed, and its record check (17 of 17) found it equal to
runs/signoff.csv, so its rows stand::

   PASS  ir           2 of 2 items passed
   figures: ... power_mw=32.942 period_ns=1.25 setup_slack_ns=0.033469 hold_slack_ns=0.003403 ...
   SIGNOFF PASS rsp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's::

   PASS  ir           2 of 2 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 3227 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6413.6 wire_length_um=9.5981e+05 power_mw=269.67 period_ns=1.25
            setup_slack_ns=0.049543 hold_slack_ns=0.005724 ... aspect_ratio=2.0829
   SIGNOFF PASS rsp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with ``drop/VDD: 1.3167 % (at most 2), 8.3 mV at u_engine_1`` and ``drop/VSS: 1.3763 % (at
most 2), 8.67 mV at u_engine_2``, the same as the hand-routed base of run rsp_top 23. Setup is
thinnest on ``dlv_out_ready`` (+49.5 ps at SS) and hold on a scan path of the output arbiter
(+5.7 ps at FF). The record changed the top's rows of runs/signoff.csv: cell area 6,146.6 to
6,413.6 um2, wire length 939,872 to 959,812 um, power 269.458 to 269.666 mW, setup +59.2 to
+49.5 ps, hold +4.0 to +5.7 ps.

The leakage ECO on this release (``make rsp_engine-leakage``, ``make rsp_top-leakage``, 46 min,
16,685 top cells and 10,633 engine cells on a slower threshold, every wire kept) signs off as
release 1.5's did, open on the engine's leakage goal alone::

   SIGNOFF OPEN rsp_engine-leakage (not signed off): 28 passed; open: goals; ...
           fail leakage_power_mw: 1.05 (at most 0.8467) [open: ...]
   PASS  ir           2 of 2 items passed, 925 s                       (rsp_top-leakage)
   OPEN  levels       0 of 1 items passed, 0 s
   figures: ... power_mw=264.52 ... setup_slack_ns=0.010383 hold_slack_ns=0.00949 ...
   SIGNOFF OPEN rsp_top-leakage (not signed off): 28 passed; open: levels; ...

The top's leakage ECO reads 1.2941% on VDD and 1.3529% on VSS at SS, and its goals pass: leakage
0.6197 mW (at most 0.6463) and power 264.52 mW (at most 269.45). Its record changed the
``rsp_top-leakage`` rows of runs/signoff.csv in the same way as the top's. The project's scripts on the
leakage databases (``run_all.py --variant leakage``) read flat setup +10.0 ps and hold +5.0 ps,
SLVT 3.19% (engine) and 2.78% (top), and the same clock figures as the release, boundary skew
included (``SIGNOFF SUMMARY OPEN``).

The project's scripts on the same databases (``run_all.py``, build/signoff/summary.txt)::

   flat_timing              PASS     flat_timing: PASS setup WNS 33.5 ps, hold WNS 3.0 ps
   insertion_delay          PASS     ... axi_clk SS 523, core_clk SS 588, axi_clk FF 389, core_clk FF 430 ps
   clock_skew_hierarchy     OPEN     ... core_clk SS spread 71, boundary SS 105, ... core_clk FF spread 72, boundary FF 110 ps (limit 100)
   tap_spread               PASS     tap_spread: PASS spread SS 7.2, FF 7.5 ps (limit 15)
   hold_buffer_area         PASS     hold_buffer_area: PASS rsp_engine 7.27%, rsp_top 5.59% (limit under 10%)
   slvt_share               PASS     slvt_share: PASS rsp_engine 20.10%, rsp_top 8.58% (limit 35%)
   scan_chains              PASS     scan_chains: PASS engine 8 chains of 520 to 520 flops, top 80 chains of 189 to 611 flops (limit 800)
   engine_utilization       PASS     engine_utilization: PASS 54.12% at synthesis, 59.79% routed (start 54 +- 1.5%)
   SIGNOFF SUMMARY OPEN

Boundary skew is still over the 100 ps target, now on other paths: 104.9 ps at SS and
109.9 ps at FF at worst, on ``u_cfg_bridge.cfg_req_data[29]`` into
``u_engine_7/u_config/cmd_data[29]`` (``u_engine_3`` at FF), a top register into an engine's.
A session of our own on the script's own reading of the flat sessions (its path list, judged
as the script judges it) counted 63 of the 5,988 paths over 100 ps at SS (the configuration
bridge into engines 0, 3, 4 and 7, and engines 2 and 3 into the output arbiter, up to
102.8 ps) and 721 at FF (the bridge and the dispatcher into every engine). Release 1.3's worst
path, ``u_engine_2/u_output_queue/result_free`` into ``u_out_arbiter/g_engine[2].beat_first``
(135.4 ps at SS), reads 90.8 ps at SS and 88.1 ps at FF. Run rsp_top 21's development build,
which had neither the guard nor the new grid, read 98.5 and 86.7 ps. The miss stays a pending
row (signoff/pending).

Before and after
----------------

Static IR drop, VDD / VSS, as the share of each corner's supply (0.70 V at TT, 0.63 V at SS);
the TT figures are ``make power-tt``'s and judge nothing:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Release 1.3, TT
     - Release 1.3, SS
     - Release 1.6, TT
     - Release 1.6, SS
   * - top
     - 2.0%
     - 1.5261% / 1.6791%
     - 1.8841% / 2.0730% (fails)
     - 1.0666% / 1.1149%
     - 1.3167% / 1.3763%
   * - top, leakage ECO
     - 2.0%
     - 1.5000% / 1.6504% (release 1.5)
     - 1.8517% / 2.0375% (release 1.5, fails)
     - 1.0483% / 1.0959%
     - 1.2941% / 1.3529%
   * - engine
     - 1.0%
     - 0.2504% / 0.1727%
     - 0.2654% / 0.1841%
     - 0.2504% / 0.1727%
     - 0.2654% / 0.1841%
   * - engine, leakage ECO
     - 1.0%
     - release 1.5: 0.2504% / 0.1723%
     - release 1.5: 0.2654% / 0.1833%
     - 0.2504% / 0.1723%
     - 0.2654% / 0.1833%

Release 1.3's and 1.5's figures are runs rsp_top 22 (engines) and 23 (tops). The engine is the
same in both releases. The top's TT figures count every engine with the power of the
engine's own sign-off run, which is the SS run (``note: each rsp_engine counts with the
32.94 mW of its own run``, in ``make power-tt``'s top runs too; the engine reads 33.05 mW at
TT), so they are not wholly TT figures.

.. figure:: images/rsp_top_24_route.png

   Release 1.6's routed top (``make rsp_top-images-final``, the closing ECO's database).

Hand-off, acceptance, and what was not done
-------------------------------------------

- ``make handoff`` (with ``RSP_HANDOFF_BUILD`` empty) passed: ``handoff: PASS 15 views at
  commit bfe1d11``. ``make acceptance ACCEPTANCE_RUN="rsp_top 24"`` wrote
  runs/rsp_top_24_acceptance.rst (the engine against its budget SDC misses hold by 24.9 ps at
  FF on ``res_data[46]``; release 1.5's record read 17.7 ps) and then failed its port-budget
  check::

     func segments -max: budget 581 ps, top takes 744.6 ps at seg_data[8] of u_engine_7 at SS (-163.6)
     func configuration requests -max: budget 657 ps, top takes 797.3 ps at cfg_req_index[1] of u_engine_3 at SS (-140.3)
     func configuration responses -max: budget 715 ps, top takes 833.3 ps at cfg_rsp_valid of u_engine_7 at SS (-118.3)
     func segment credit -min: budget 53 ps, top takes 14.3 ps at seg_credit of u_engine_4 at FF (-38.7)
     port_budgets: FAIL 521 pin figures over their budget, least margin -163.6 ps (constraints/rsp_engine.budget.sdc)

  The budgets were written from run rsp_top 17's flat sessions; on release 1.6 the top's
  paths to and from the far engines take longer against the engines' mean register clock,
  while flat timing over both levels passes (+33.5 ps setup, +3.0 ps hold). Why the top takes
  up to 164 ps more than release 1.1 did was not traced in this run. Run rsp_top 25
  (runs/rsp_top_25_budgets.rst) traced it and wrote the budgets again from this run.
- No ``--release`` run of the sign-off command was made on release 1.6.
- ``make scan-shift`` (8 engine chains, 80 top chains) and ``make xcheck`` passed on release
  1.6's databases and netlists.
- The tie cells of the engines' unused ``seg_data`` bits sit at the top's west edge, up to
  460 um from the engine pins that they hold, and their 68 nets take routing along the central
  channel. They carry a constant, and no check fails on them; placing them beside the engines
  was not tried.
