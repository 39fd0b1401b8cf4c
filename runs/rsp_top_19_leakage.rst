Run rsp_top 19 (with rsp_engine 11): leakage recovery ECO, release 1.4
=====================================================================

This is release 1.4's record. Release 1.5 (runs/rsp_top_20_leakage.rst, run rsp_top 20 with
rsp_engine 12) is the ECO's second build and replaces it: registers swapped too, the top's
swaps held to the engine's budgets, and the faults listed there fixed.

Release 1.3's routed databases (runs rsp_engine 10 and rsp_top 18) give SLVT to 20.1% of the
engine's cells and 9.2% of the top's, and the flow's LVT-first libraries make the rest LVT
where synthesis or repair did not pick RVT. This run moves every cell that can afford it to
the next slower threshold of the same footprint, in place, and signs the result off with
configurations of its own (signoff/rsp_engine-leakage.toml, signoff/rsp_top-leakage.toml),
whose ``[frozen]`` tables start from release 1.3's databases and hold ports, logic, placement,
pins, outline, the clock tree and every routing layer and via.

The step
--------

flow/leakage_eco.tcl runs as a stage of its own at each level (``make rsp_engine-leakage``,
``make rsp_top-leakage``, variant ``leakage``), one corner and mode to a session, on the
routed database's extracted parasitics and the sign-off constraints of the mode:

* FF, func and shift: hold of the start database, kept as the baseline.
* SS, func: rounds from 400 ps of setup slack down to 11 ps swap every cell whose worst path
  has more slack than the round's threshold (SLVT to LVT, LVT to RVT). A swapped cell that
  leaves a path under 10 ps, or sits on a net with a pin over its slew or capacitance limit,
  goes back. The engine's functional sessions time the inputs against the hand-off budgets
  (which are larger than the planned 400 ps) and the outputs against the planned 800 ps,
  the stricter of the two at each port (flow/rsp_engine/leakage_func.sdc). The top's
  sessions use the engine's swapped views (build/rsp_engine/abstract_leakage).
* SS, shift, then SS, func again: every path through a swapped cell must keep 10 ps and no
  pin may be over its limit, or the cell goes back to its first master.
* FF, func and shift: hold must not be worse than the baseline, or the stage stops.

Flops, every cell on a clock net (trunk, H-tree, tree buffers, clock gates, the divider) and
every cell on a port's net keep their masters. The engine's views are then written again, one
corner to a session, and the top is reported and streamed with them.

Three faults were found while the step was brought up, each on a trial build outside the
release:

* The flow's SPEF writes ``/`` as its divider and escapes the slashes inside flat names, so
  read as written it left 22,185 of the top's drivers unannotated; the first trial read the
  top's setup as +146.6 ps and hold at SS as -2.3 ps where sign-off reads +59.2 and +21.8.
  The step now renames the escaped names, reads a copy of the SPEF with ``|`` as the divider,
  and names the original back before it writes; its sessions then read +59.2 and +21.8
  exactly, with the reconvergence credit, recovery, removal and gating checks switched on as
  sign-off does. The top's threshold step of release 1.2 (flow/rsp_top/threshold_eco.tcl)
  reads the SPEF the old way; it was left as it is, since release 1.3's stages must not change.
* A swap moved the slew of a net whose driver was not swapped: the first trial put back
  only the driver of a pin over its limit. The step now puts back every swapped cell on the
  net, and keeps the cells on port nets, after the engine's swapped driver of
  ``cfg_rsp_data[44]`` left the top's net from engine 4 at 333.9 ps of slew at SS (limit 320).
* Without the engine's routing view in the build folder the top's GDS placed the four
  mirrored engines 115.56 um low (sign-off drc and lvs: ``u_engine_4 ... is not at its place
  in the GDS``); ``rsp_top-leakage`` now depends on ``rsp_top-routing-view``.

The check was seen to fail once on a bad input: with a baseline file of 50.0 ps, the FF
session stops with ``[ERROR FLW-0832] Hold at FF in func mode is 1.5 ps after the leakage
swaps (50.0 ps at the start).``

Build
-----

Release 1.4 was built on a fresh clone whose build folder holds hard links to release 1.3's
(the clean checkout of release 1.2), so ``make -n rsp_engine-build rsp_top-build`` read all 18
stages as up to date and nothing of release 1.3 was rebuilt::

   make signoff                                   # release 1.3's design: SIGNOFF SUMMARY SIGNED OFF
   make leakage                                   # at ea71cd8, 1,419 s
   signoff run signoff/rsp_engine-leakage.toml --record --out build/signoff/rsp_engine-leakage
   signoff run signoff/rsp_top-leakage.toml --record --out build/signoff/rsp_top-leakage
   python3 scripts/signoff/run_all.py --skip-command --variant leakage
   make -j2 power-ss
   make handoff RSP_HANDOFF_DATABASE=leakage ...; SCAN_FINAL=leakage make scan-shift; make xcheck ...
   make acceptance ACCEPTANCE_DATABASE=leakage ACCEPTANCE_RUN="rsp_top 19"

``make signoff`` started at ef22c0c and the clone was pulled to ea71cd8 while it ran; the two
commits differ in flow/leakage_eco.tcl only, which no release stage or check reads. The
leakage chain was started twice before: at ef22c0c it was stopped once the top's slew miss
through the engine's port driver was found, and at d7d93b9 once the port rule was seen to keep
every cell (the supply nets have ports). ``make -n rsp_top-leakage`` at the record's commit
reads every leakage stage as up to date.

Results
-------

Release 1.3's figures are from its ``make signoff`` (TT) and ``make power-ss`` (SS) on the same
build; the ECO's from ``signoff run`` on the leakage configurations and ``make power-ss``, all at
commit ea71cd8 (release 1.4). Leakage is each level's own cells: the engine's includes its six
SRAMs, the top's leaves the engines out.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine, release 1.3
     - engine, ECO
     - top, release 1.3
     - top, ECO
   * - leakage at TT (mW)
     - 0.8641
     - 0.8210 (95.0%)
     - 0.1437
     - 0.1045 (72.7%)
   * - leakage at SS (mW)
     - 1.4111
     - 1.1407 (80.8%)
     - 1.0772
     - 0.8012 (74.4%)
   * - total power at TT (mW)
     - 33.050
     - 32.914
     - 270.32
     - 269.11
   * - SLVT / LVT / RVT share of standard cells
     - 20.1 / 26.3 / 53.6%
     - 3.2 / 18.3 / 78.5%
     - 9.2 / 45.8 / 45.0%
     - 2.5 / 28.7 / 68.8%
   * - cells swapped (sign-off ``cells_resized``)
     - -
     - 6,517
     - -
     - 8,424
   * - sign-off setup / hold (ps)
     - +33.5 / +3.4
     - +10.0 / +3.4
     - +59.2 / +4.0
     - +10.4 / +4.0
   * - flat setup / hold (ps)
     - +33.5 / +0.8
     - +2.5 / +0.8 (both levels flat)
     - (flat covers both levels)
     -

Every other figure of the frozen check is zero: no cell added, removed or moved, and no net
rerouted.

Paths that stopped further swaps
--------------------------------

The swap session lists the most critical paths that still hold a faster cell. In the engine
they are the forwarding and result paths into ``u_range_unit`` and ``u_config``, from
``forward_f`` and ``c9_valid``::

   stopped at 10.0 ps with 6 faster cells, u_range_unit/c9_valid$_SDFF_PN0_/QN -> u_config/cfg_rsp_data[16]$_SDFF_PN0_/D.
   stopped at 10.2 ps with 10 faster cells, u_state_memory/forward_f$_DFFE_PP_/QN -> u_range_unit/c3_left_offset[23]$_DFF_P_/D.
   stopped at 10.3 ps with 6 faster cells, u_state_memory/forward_f$_DFFE_PP_/QN -> u_config/cfg_rsp_data[53]$_SDFF_PN0_/D.

In the top they are the ACK arbitration paths of the output arbiter::

   stopped at 10.4 ps with 4 faster cells, u_out_arbiter/g_engine[7].ack_pending[0]$_SDFFE_PN0P_/QN -> u_out_arbiter/ack_register[94]$_DFF_P_/D.
   stopped at 10.8 ps with 4 faster cells, u_out_arbiter/g_engine[7].ack_pending[0]$_SDFFE_PN0P_/QN -> u_out_arbiter/ack_register[80]$_DFF_P_/D.
   stopped at 10.9 ps with 2 faster cells, dlv_out_ready -> u_out_arbiter/g_engine[2].dlv_pointer$_SDFFE_PN0P_/D.

Each stands 0 to 3 ps above the 10 ps floor, so one more swap on it would cross the floor.

Where the leakage stays
-----------------------

In the engine the six SRAMs leak 0.7734 mW at TT, 89.5% of release 1.3's 0.8641 mW and
94.2% after the ECO. The standard cells went from 0.0907 to 0.0476 mW, of which 0.0288 mW is the
clock tree's BUFx12 SLVT buffers and 0.0119 mW the LVT flops, both kept by the job's rules. With
no leakage at all in the standard cells the engine would still read 89.5%, so its 60% goal
cannot be reached by any threshold change. In the top, 0.0682 mW is the H-tree's and tree
builder's BUFx16f SLVT buffers, 0.0271 mW the LVT flops and 0.0021 mW the clock gates:
0.0974 mW that the ECO may not touch, over the 60% goal (0.0862 mW) on its own. Both goals stay
in signoff/pending with these figures. One attempt was made (this step, with the floor of
10 ps); no threshold change within the rules can reach either goal, which the breakdown shows,
so no further attempt was run. Swapping the flops to RVT would bring the top near 0.080 mW,
but flops are the clock tree's sinks and the job keeps them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - rsp_engine-leakage
     - ``SIGNOFF OPEN rsp_engine-leakage (not signed off): 27 passed; open: goals`` (leakage
       0.82102 mW, at most 0.5185); frozen passes (24 items), setup +10.0 ps, hold +3.4 ps
   * - rsp_top-leakage
     - ``SIGNOFF OPEN rsp_top-leakage (not signed off): 27 passed; open: levels, goals``
       (leakage 0.10446 mW, at most 0.0862; levels open on the engine's verdict); drc, lvs,
       electrical, frozen pass; setup +10.4 ps, hold +4.0 ps, IR drop 1.68%
   * - rsp_engine, rsp_top (release 1.3, ``make signoff`` on the same build)
     - ``SIGNOFF PASS`` at both levels, ``SIGNOFF SUMMARY SIGNED OFF``

Both leakage runs were made with ``--record``, which wrote their rows of runs/signoff.csv.

``python3 scripts/signoff/run_all.py --skip-command --variant leakage`` judged the two runs and
ran the project's scripts on the ECO's databases, with the eight swapped engines flat
(build/signoff/summary-leakage.txt, 479 s):

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figures
   * - flat_timing
     - PASS
     - setup WNS +2.5 ps (release 1.3: +33.5), hold WNS +0.8 ps
   * - insertion_delay
     - PASS
     - core_clk 571 ps at SS, 402 ps at FF; axi_clk 484 ps, as release 1.3
   * - clock_skew_hierarchy
     - FAIL
     - spread 70 ps (SS) and 63 ps (FF), as release 1.3; boundary 134 ps at SS on engine 7's
       ``cfg_rsp_valid`` into ``u_cfg_bridge.done``, 76 ps at FF
   * - tap_spread
     - PASS
     - 13.2 ps (SS), 13.4 ps (FF), as release 1.3
   * - hold_buffer_area
     - PASS
     - engine 7.27%, top 3.60%
   * - slvt_share
     - PASS
     - engine 3.20%, top 2.49%
   * - scan_chains, engine_utilization
     - PASS
     - as release 1.3

The flat setup margin is thin: the engine's own sessions held every path through a swapped
cell to 10 ps alone, and flat timing reads paths inside an engine a few ps worse. The skew miss
is no new skew: the ECO moves no clock cell, and the path's clock arrivals are release 1.3's.
It entered the 20 worst boundary paths that the script judges because its slack fell, and a
run of release 1.3 that keeps every boundary path reads 135.4 ps on another engine-to-top path
(runs/rsp_top_18_release_1_3.rst). It stands in signoff/pending as
``leakage:clock_skew_hierarchy``; with that row, the same command at commit 6462bed ends
``SIGNOFF SUMMARY OPEN`` (every other script as above). The first leakage trial also showed a clock-gate enable
(``u_cfg_bridge.u_response_gate``) at 198 ps, which the script now leaves out, as the
verification plan's register paths do.

Release runs
------------

``signoff run --release`` was not run on either leakage configuration: a release run
allows nothing open, and each configuration is open on its leakage goal (and the top on the
engine's verdict as well). Release 1.3's configurations, run again by ``make signoff`` on
the same build, are recorded below.

What else ran
-------------

* ``make leakage``: 1,419 s; ``XCHECK_ENGINE_NETLIST``, ``XCHECK_TOP_NETLIST`` set to the
  ECO's final netlists, ``make xcheck`` passes at both levels.
* ``make handoff RSP_HANDOFF_DATABASE=leakage``: passes (240 s), into build/handoff_leakage.
* ``SCAN_FINAL=leakage make scan-shift``: passes at both levels (908 s).
* ``make -j2 power-ss``: the SS figures above (1,137 s).
* ``make acceptance ACCEPTANCE_DATABASE=leakage ACCEPTANCE_RUN="rsp_top 19"``: wrote
  runs/rsp_top_19_acceptance.rst, every boundary slack positive, and then failed its
  port-budget check: ``port_budgets: FAIL 380 pin figures over their budget, least margin
  -167.7 ps``, worst on ``cfg_rsp_valid`` of engine 7 (882.7 ps against 715). The top's step
  timed engine-to-top paths with the engine's real clock-to-output, so it spent on the top's
  side slack that release 1.3's budgets had left inside the engine. Flat timing passes these
  paths, but the hand-off budget SDC no longer describes this top, and it is not rewritten,
  since release 1.3's constraints stay as they are. Holding the top's swaps to the budgets
  (timing its sessions against the budget SDC's figures at the engine pins) is the fix, and it
  was not made.
* The layout picture is run rsp_top 18's (runs/images/rsp_top_18_route.png): the ECO moves no
  shape but the threshold implants.
