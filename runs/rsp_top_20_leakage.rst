Run rsp_top 20 (with rsp_engine 12): leakage recovery ECO, second build, release 1.5
====================================================================================

Release 1.4 (run rsp_top 19) swapped only combinational cells and missed both 60% leakage
goals, its acceptance check (the top took more of the boundary than the engine's hand-off
budgets allow) and, once the flat sessions keep every boundary path, the skew target. This run
is the leakage ECO's second attempt on the same release 1.3 databases (runs rsp_engine 10 and
rsp_top 18), with flow/leakage_eco.tcl changed at commit e78a511:

* Registers may take a slower threshold too (``LEAKAGE_FLOPS = 1``, the make default). Release
  1.4 had kept them as part of the clock tree; the job's list of clock cells (trunk, H-tree,
  the tree builder's buffers, clock gates, the divider) does not name them, and they are the
  tree's sinks, not its cells: every cell whose output carries a clock (trunk,
  H-tree, tree buffers, pads, clock gates, the divider) keeps its master, found by its clock
  arrivals and not only by the net's type. A slower register has a longer clock-to-output
  delay and its own setup and hold times, so a register's slack is read at its data, scan and
  reset pins as well as at its outputs, and its clock pin has about 3% less capacitance
  (0.475 against 0.490 fF for DFFHQNx1 at TT), which moves the clock arrivals by a fraction of
  a picosecond (below).
* Hold at FF is put back where it became worse: after the swap, a session at FF in each mode
  (``LEAKAGE_ACTION = hold``) returns every swapped cell on a hold path worse than the start
  database's worst, before the slow checks run again.
* The top's swaps keep the engine's port budgets (constraints/rsp_engine.budget.sdc). At every
  engine pin the session computes the time the top takes as the acceptance check counts it
  (an input's latest arrival after the engine's mean register clock, an output's required time
  before the next edge less 40 ps), with the engine's mean register clock read from the engine's
  own step (258.0 ps after its clock port at SS, 4,166 registers). A swap may bring a pin's
  margin down to a 20 ps guard, and a pin that starts under the guard may lose none; the
  swapped cells on the path that sets the pin's time go back. The guard stands for what the
  top's session cannot see: on release 1.3 its margins differed from the flat acceptance
  figures of run rsp_top 18 by -11.7 to +17.3 ps (most on ``cfg_rsp_data``, whose drivers sit
  deep inside the engine; a one-off comparison of the start margins with
  build/acceptance/flat of release 1.3, not a script of the flow).
* Cells are named by the database, not by the timer. The timer drops the escapes of the
  database's names (``u_cfg_bridge.cfg_req_index[1]$_DFF_P_`` against
  ``...cfg_req_index\[1\]$_DFF_P_``), so in release 1.4 a swapped cell with a bracket in its
  name could not be put back by the slew and capacitance rule, and a pin name with brackets in
  the limit report was read as a pattern and skipped. Release 1.4's databases passed the
  sign-off slew and capacitance checks all the same.

The sequence of sessions is now: FF func and shift baselines (hold), at the top SS func and
shift baselines (budget margins), the swap at SS func, the hold put-back at FF func and shift,
the checks at SS shift and func (floor, limits, budgets), and the final hold checks at FF func
and shift, which stop the stage on a worse hold.

Trials before the build
-----------------------

Both were made on a development clone (over release 1.3's build) and are not the release:

* With registers and the budget rule but the timer's names and a 10 ps guard, the top's check
  sessions left engine pins up to 37.5 ps under their start margins: the rule found no swapped
  cell on the paths that set them, since the path's launching register was named by the timer
  (``u_cfg_bridge.cfg_req_index[1]$_DFF_P_`` into ``u_engine_3/cfg_req_index[1]``, 44.3 ps
  worse than at the start). The comparison above with release 1.3's flat figures then gave the
  guard.
* With the database's names and the 20 ps guard (the logic of this build), make acceptance on
  the trial passed its port-budget check (least margin 0.2 ps), and the engine's sign-off read
  the same figures as below.

Build
-----

Release 1.5 was built on a fresh clone of main (d5, under /var/cache) whose build folder holds
hard links to release 1.4's, which holds release 1.3's, so ``make signoff`` rebuilt none of
release 1.3's 18 stages::

   make signoff                                   # release 1.3's design, 2,767 s
   make leakage                                   # at e78a511, 3,203 s, beside make signoff
   signoff run signoff/rsp_engine-leakage.toml --record --out build/signoff/rsp_engine-leakage
   signoff run signoff/rsp_top-leakage.toml --record --out build/signoff/rsp_top-leakage
   python3 scripts/signoff/run_all.py --skip-command --variant leakage
   make -j2 power-ss
   make xcheck (ECO netlists); make handoff RSP_HANDOFF_DATABASE=leakage; SCAN_FINAL=leakage make scan-shift
   make acceptance ACCEPTANCE_DATABASE=leakage ACCEPTANCE_RUN="rsp_top 20"

``make signoff`` started at 792b9d8 (the development branch's last commit) and the clone moved
to e78a511 while it ran; the two differ in flow/leakage_eco.tcl (one procedure merged with
another, no change of logic) and doc/verification.rst, which no release stage or check reads.
The top's sign-off ran twice: at e78a511 it ended ``SIGNOFF FAIL`` only because the pending
row of its leakage goal no longer had anything to hold (``nothing fails under the pending row
rsp_top-leakage:goals:leakage_power_mw: remove the row``); commit 805a6b7 removed the row, and
the run was made again with ``--record``. The engine's sign-off ran once, at e78a511, before
805a6b7 rewrote its pending row's reason; its report quotes the earlier reason.

Results
-------

Release 1.3's figures are from its ``make signoff`` (TT) and ``make power-ss`` (SS) on the same
build, release 1.4's from run rsp_top 19, and release 1.5's from ``signoff run`` on the leakage
configurations and ``make power-ss``. Leakage is each level's own cells: the engine's includes
its six SRAMs, the top's leaves the engines out.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine, 1.3
     - engine, 1.4
     - engine, 1.5
     - top, 1.3
     - top, 1.4
     - top, 1.5
   * - leakage at TT (mW)
     - 0.8641
     - 0.8210 (95.0%)
     - 0.8106 (93.8%)
     - 0.1437
     - 0.1045 (72.7%)
     - 0.0837 (58.2%)
   * - leakage at SS (mW)
     - 1.4111
     - 1.1407 (80.8%)
     - 1.0500 (74.4%)
     - 1.0772
     - 0.8012 (74.4%)
     - 0.6257 (58.1%)
   * - total power at TT (mW)
     - 33.050
     - 32.914
     - 32.851
     - 270.32
     - 269.11
     - 268.53
   * - SLVT / LVT / RVT share of standard cells
     - 20.1 / 26.3 / 53.6%
     - 3.2 / 18.3 / 78.5%
     - 3.2 / 2.3 / 94.5%
     - 9.2 / 45.8 / 45.0%
     - 2.5 / 28.7 / 68.8%
     - 3.0 / 4.1 / 92.9%
   * - cells swapped (sign-off ``cells_resized``), of them registers
     - -
     - 6,517, none
     - 10,633, 4,118
     - -
     - 8,424, none
     - 16,946, 9,294
   * - sign-off setup / hold (ps)
     - +33.5 / +3.4
     - +10.0 / +3.4
     - +10.0 / +8.5
     - +59.2 / +4.0
     - +10.4 / +4.0
     - +10.1 / +9.1
   * - flat setup / hold (ps), both levels
     - +33.5 / +0.8
     - +2.5 / +0.8
     - +10.0 / +5.5
     - 
     - 
     - 

Of the engine's swaps, 6,281 went from LVT to RVT, 4,235 from SLVT to RVT (two steps, in
different rounds) and 117 from SLVT to LVT; of the top's, 14,738, 2,171 and 37. A slower
register holds its data longer, so hold at FF rose at both levels (the engine's own sessions:
+3.4 to +8.5 ps in shift mode; the top's +4.0 to +9.1 ps), and the hold put-back returned no
cell. Every other figure of the frozen check is zero: no cell added, removed or moved, and no
net rerouted.

The top's leakage goal (at most 60% of release 1.3's, 0.0862 mW) is met: 0.0837 mW. What stays
is the clock tree's SLVT buffers and gates, which the job keeps. The engine's is not: its six
SRAMs leak 0.7734 mW at TT, 89.5% of release 1.3's 0.8641 mW, so with no leakage at all in its
standard cells the engine would still read 89.5% against the 60% goal. Its standard cells now
leak 0.0372 mW, of which 0.0288 mW is the clock tree's BUFx12 SLVT buffers (release 1.4's
breakdown; no clock cell has changed since). The SRAMs and the clock cells that the job keeps
thus come to at least 0.8022 mW, 92.8% of release 1.3's figure, and the cells that a further
attempt could still change hold at most 0.0084 mW (1.0%). Two attempts were made (release
1.4's, combinational cells only, and this one, registers too); the third that the job asks for
was not run, since by this bound no threshold change within the job's rules can bring the
engine under 92.8%. The row stays in signoff/pending with these figures.

Paths that stopped further swaps
--------------------------------

The swap session lists the most critical paths that still hold a faster cell. In the engine
they are again the forwarding and result paths from ``forward_f`` and ``c9_valid`` into
``u_config`` and ``u_range_unit``::

   stopped at 10.0 ps with 13 faster cells, u_state_memory/forward_f$_DFFE_PP_/QN -> u_config/cfg_rsp_data[48]$_SDFF_PN0_/D.
   stopped at 10.1 ps with 22 faster cells, u_state_memory/forward_f$_DFFE_PP_/QN -> u_range_unit/c3_left_offset[23]$_DFF_P_/D.
   stopped at 10.1 ps with 13 faster cells, u_state_memory/forward_f$_DFFE_PP_/QN -> u_config/cfg_rsp_data[45]$_SDFF_PN0_/D.

In the top they are the output arbiter's ACK and delivery arbitration paths::

   stopped at 10.1 ps with 9 faster cells, u_out_arbiter/g_engine[1].ack_pending[0]$_SDFFE_PN0P_/QN -> u_out_arbiter/ack_register[90]$_DFF_P_/D.
   stopped at 10.5 ps with 11 faster cells, u_out_arbiter/g_engine[1].ack_pending[0]$_SDFFE_PN0P_/QN -> u_out_arbiter/ack_register[302]$_DFF_P_/D.
   stopped at 11.7 ps with 4 faster cells, u_out_arbiter/g_engine[1].dlv_pending[0]$_SDFFE_PN0P_/QN -> u_out_arbiter/dlv_register[77]$_DFF_P_/D.

Each stands 0 to 2 ps above the 10 ps floor. The engine's counts of faster cells are higher
than release 1.4's for the same paths, since registers may now swap and since that run's list
missed every cell with a bracket in its name.
The top's swap session also kept back, round after round, the 772 to 865 cells that the budget
rule returned (engine pins whose margin would have fallen under the 20 ps guard). The round
lines' ``setup`` figure is the timer's worst slack right after the round's put-backs; in the
engine it read -1,170.3 ps after the rounds at 18, 14 and 11 ps while the session ended at
+10.0 ps and the next session read +10.0 ps from the written database, so those figures are no
result.

Boundary budgets
----------------

``make acceptance ACCEPTANCE_DATABASE=leakage ACCEPTANCE_RUN="rsp_top 20"`` wrote
runs/rsp_top_20_acceptance.rst and its port-budget check passes::

   port_budgets: PASS 0 pin figures over their budget, least margin 0.2 ps (constraints/rsp_engine.budget.sdc)

(release 1.4: 380 figures over, worst -167.7 ps). The engine timed alone against the same
budgets (``make engine-budgets``) misses hold on the result link by 17.7 ps and on one scan
input by 0.8 ps (release 1.3: 24.9 and 1.1 ps), inside the budgets' 25 ps hold margin, as
before. The flop swaps moved each engine's mean register clock by 0.1 ps at SS and left the
nine tap arrivals as they were (spread 13.2 ps at SS, 13.4 ps at FF). The budget rule's
check sessions end with the least in-session margin at -5.7 ps (shift) and -4.0 ps (func), on
``u_engine_6/scan_out[2]``, whose start was -5.3 and -3.4 ps. A debug session on the trial
build (the same 16,946 swaps) listed 13 pins that lost 0.07 to 1.1 ps with no swapped cell on
the path that sets their time, so the change comes from the clock side, where the swapped
registers' smaller clock pins lighten the nets; the rule does not reach those. Flat timing
reads the least margin as +0.2 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - rsp_engine-leakage (at e78a511)
     - ``SIGNOFF OPEN rsp_engine-leakage (not signed off): 27 passed; open: goals`` (leakage
       0.81056 mW, at most 0.5185); frozen passes (24 items, ``cells_resized`` 10,633), setup
       +10.0 ps, hold +8.5 ps, IR drop 0.25%, bench on the gate netlist, equivalence and
       mutants pass
   * - rsp_top-leakage (at 805a6b7)
     - ``SIGNOFF OPEN rsp_top-leakage (not signed off): 28 passed; open: levels`` (the
       engine's verdict); goals pass, leakage 0.08370 mW (at most 0.0862) and power 268.53 mW
       (under 270.31); drc, lvs, electrical, frozen (``cells_resized`` 16,946) pass; setup
       +10.1 ps, hold +9.1 ps, IR drop 1.67%
   * - rsp_engine, rsp_top (release 1.3's design, ``make signoff`` on the same build)
     - ``SIGNOFF PASS`` at both levels; ``SIGNOFF SUMMARY OPEN`` on the skew script alone
       (below)

Both leakage runs were made with ``--record``, which wrote their rows of runs/signoff.csv.

``python3 scripts/signoff/run_all.py --skip-command --variant leakage`` judged the two runs and
ran the project's scripts on the ECO's databases, with the eight swapped engines flat
(build/signoff/summary-leakage.txt, 457 s), beside release 1.3's ``make signoff``
(build/signoff/summary.txt):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (``make signoff``)
     - Release 1.5 (``--variant leakage``)
   * - flat_timing
     - PASS: setup +33.5 ps, hold +0.8 ps
     - PASS: setup +10.0 ps, hold +5.5 ps
   * - insertion_delay
     - PASS: core_clk 571 ps at SS, 402 ps at FF; axi_clk 484 ps
     - PASS: the same
   * - clock_skew_hierarchy
     - FAIL (pending): spread 70 ps (SS), 63 ps (FF); boundary 135.4 ps at SS, 94.9 ps at
       FF, of 5,988 paths judged
     - FAIL (pending): spread 70 ps, 63 ps; boundary 135.5 ps at SS, 94.8 ps at FF
   * - tap_spread
     - PASS: 13.2 ps (SS), 13.4 ps (FF)
     - PASS: the same
   * - hold_buffer_area
     - PASS: engine 7.27%, top 3.60%
     - PASS: the same
   * - slvt_share
     - PASS: engine 20.10%, top 9.21%
     - PASS: engine 3.19%, top 2.97%
   * - scan_chains, engine_utilization
     - PASS
     - PASS: the same

Both summaries end ``SIGNOFF SUMMARY OPEN``. The skew script's worst path is the same at both
releases, ``u_engine_2/u_output_queue/result_free`` into
``u_out_arbiter/g_engine[2].beat_first``: the ECO moves no clock cell, so the clock's share of
the path is release 1.3's (0.1 ps apart, the registers' lighter clock pins). Release 1.3's
``make signoff`` reads it since the flat sessions keep the worst path into every boundary
endpoint (5,988 at SS, where the 20 worst by slack had hidden it), so the row
``clock_skew_hierarchy`` is pending for the release and ``leakage:clock_skew_hierarchy`` for the
ECO. Flat hold is thinnest on the same path as in release 1.3, ``scan_in[65]`` into
``u_cfg_bridge.cfg_req_data[17]`` in shift mode at FF: +5.5 ps, from +0.8 ps.

Release runs
------------

``signoff run --release`` was not run on either leakage configuration: a release run allows
nothing open, and the engine's is open on its leakage goal, which leaves the top open on
``levels``. Release 1.3's release runs stand as recorded in runs/rsp_top_18_release_1_3.rst.

What else ran
-------------

* ``make xcheck`` with ``XCHECK_ENGINE_NETLIST`` and ``XCHECK_TOP_NETLIST`` set to the ECO's
  final netlists passes at both levels (6 s and 72 s).
* ``make handoff RSP_HANDOFF_DATABASE=leakage``: ``handoff: PASS 15 views`` (361 s), into
  build/handoff_leakage.
* ``SCAN_FINAL=leakage make scan-shift``: passes at both levels, 8 and 80 chains (91 s and
  927 s).
* ``make -j2 power-ss``: the SS figures above (1,198 s).
* ``make acceptance``: above (821 s).
* The layout picture is run rsp_top 18's (runs/images/rsp_top_18_route.png): the ECO moves no
  shape but the threshold implants.
