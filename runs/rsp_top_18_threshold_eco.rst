Run rsp_top 18: slower thresholds on short input paths, on the routed top
========================================================================

Run rsp_top 17 (release 1.1) met every check but flat hold: -3.2 ps (func) and -4.0 ps (shift)
at FF, on ``scan_in[65]`` and ``scan_in[64]`` into their first flops and, in shift mode, on
``s_axi_wdata[20]`` into the register block. Its cause, measured on run 17: the inputs'
budgets refer to the register nearest the clock's mean arrival, which flat timing takes over
both levels (an engine register, about 11 ps earlier at FF than the top's own), and the global
route's estimate read ``scan_in[65]``'s wire from its pin buffer to the flop 21 ps slower
than extraction, so the global-route stage's hold sessions, with their 15 ps port margin,
left these paths short.

This run adds one step to the top's ECO stage (commit b44999b,
flow/rsp_top/threshold_eco.tcl, ``RSP_TOP_ECO_THRESHOLD = 1``): on the routed top and its
extracted parasitics, one corner and mode to a session, the input paths with less than
10 ps of hold at FF, under the same port margins as the hold sessions, get their
combinational cells swapped to the next slower threshold (SLVT to LVT, LVT to RVT). An ASAP7
cell of the other threshold has the same outline, pins and metal, so every wire stays as
routed. Sessions at SS then require 10 ps of setup on every path through a swapped cell
and no slew miss.

Every stage up to the routed top is run rsp_top 17's, unchanged.

Commands
--------

On the clone of release 1.1 (clean checkout of 1c449a5 built from an empty build folder,
runs/rsp_top_17_release.rst), pulled to b44999b::

   make -n rsp_engine-build; make -n rsp_top-build   # every stage up to date but the top's ECO
   make signoff                                       # 2,850 s: the top's ECO and hand-off, then run_all.py
   make xcheck; make handoff; make scan-shift
   make acceptance ACCEPTANCE_RUN="rsp_top 18" ACCEPTANCE_COMMIT=b44999b
   make rsp_top-images-final

``make signoff`` redid the top's ECO stage and its hand-off stage only; the four threshold
sessions took 2.5 minutes together.

What the step did
-----------------

The flow's timer, on the routed top's extracted parasitics, with the inputs' port margins
(``FLW-0950``, ``FLW-0804``):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold before
     - Paths under 10 ps
     - Cells swapped
     - Worst hold after
   * - FF, func
     - -6.7 ps (``scan_in[65]``)
     - 5
     - 9 (four buffers of ``scan_in[64]`` and ``scan_in[65]``, the port buffers of
       ``axi_phase``, ``scan_in[70]`` and ``scan_in[71]``)
     - -1.8 ps, 3 paths under 10 ps with nothing left to swap
   * - FF, shift
     - -4.4 ps (``s_axi_wdata[20]``)
     - 40, in three rounds
     - 70 swaps on 57 cells: the AXI write-data port buffers and the register block's
       input gates (``OA211x2``) on them
     - -2.3 ps, 6 paths under 10 ps with nothing left to swap

Together 66 cells changed (``6_1_threshold_swaps.txt``): 30 buffers to RVT, 36 gates from
SLVT to LVT or on to RVT. The final DEF differs from run 17's in those 66 component lines
only. The sessions at SS read setup through every swapped cell at 252.3 ps (``scan_in[71]``'s
buffers) and more in func mode and 7,122 ps and more in shift mode, and no slew miss in
either mode (``FLW-0813``). Given a floor of
1,000 ps instead of 10 on a copy of the result, the same check stopped the stage
(``FLW-0811``: 10 paths under the floor).

A flat session on run 17's sign-off parasitics, before the step was written, read
``scan_in[65]`` at +0.82 ps, ``scan_in[64]`` at +2.91 ps and ``s_axi_wdata[20]`` at +1.93 ps
in shift mode at FF with five of these swaps; the swapped buffers are 2.0 and 2.5 ps slower
and the long wire after them 0.3 ps slower.

Sign-off
--------

``build/signoff/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figures
   * - signoff rsp_engine
     - PASS
     - ``SIGNOFF PASS rsp_engine: 28 passed``
   * - signoff rsp_top
     - OPEN
     - ``SIGNOFF OPEN rsp_top (not signed off): 28 passed; open: goals``, the aspect-ratio
       goal (``limit:`` row)
   * - flat_timing
     - PASS
     - setup WNS +33.5 ps (func SS); hold WNS +0.8 ps (shift FF, ``scan_in[65]``), +1.6 ps
       (func FF, ``scan_in[65]``), +30.1 ps at SS
   * - insertion_delay
     - PASS
     - core_clk 571 ps at SS (limit 600), 402 ps at FF; axi_clk 484 ps (limit 700)
   * - clock_skew_hierarchy
     - PASS
     - spread 70 ps (SS) and 63 ps (FF); boundary paths 67 ps (SS) and 76 ps (FF)
   * - tap_spread
     - PASS
     - 13.2 ps (SS), 13.4 ps (FF)
   * - hold_buffer_area
     - PASS
     - engine 7.27%, top 3.60%
   * - slvt_share
     - PASS
     - engine 20.10%, top 9.21% (run 17: 9.31%)
   * - scan_chains
     - PASS
     - engine 8 chains of 520, top 80 chains of 189 to 611 flops
   * - engine_utilization
     - PASS
     - 54.12% at synthesis, 59.79% routed

The summary's verdict was FAIL only because signoff/pending still listed flat_timing, which
now passes; that row is removed in the commit that records this run.

The top's own sign-off figures did not move: setup +59.2 ps at SS, hold +4.0 ps at FF in both
modes (a path that the step does not reach), IR drop 1.68%, power 270.3 mW, cell area
6,146.6 um2. The engine's DEF is run rsp_engine 10's.

Flat hold at FF, worst endpoints (build/signoff/flat):

.. list-table::
   :header-rows: 1

   * - Mode
     - Run 17
     - Run 18
   * - func
     - -3.2 ps, ``scan_in[65]`` to ``u_cfg_bridge.cfg_req_data[17]``
     - +1.6 ps, the same path; ``scan_in[64]`` +3.7 ps
   * - shift
     - -4.0 ps, the same path (4 endpoints under 0)
     - +0.8 ps, the same path

Weaknesses
----------

- The margin is thin: +0.8 ps on ``scan_in[65]``, whose two cells are both RVT now, so this
  step has nothing left to swap on it. The flow's timer read it at -2.3 ps under the 15 ps
  port margin, so the margin covered the reference gap with about 3 ps to spare.
- The step swaps only; it adds no cell. A path short by more than the slower threshold can
  give is left to sign-off, with a warning (``FLW-0808``), as here for 9 paths under the
  10 ps target in the flow's view, all of which pass flat.
- The causes stay: the reference gap and the global route's estimate of long input wires.
  This step takes up what they leave, after routing.

Other results of the run
------------------------

- ``make xcheck`` passed (29 s).
- ``make handoff`` wrote the 15 views again, every check passed (190 s, ``handoff: PASS 15
  views at commit b44999b``).
- ``make scan-shift`` passed on both levels: the engine's 8 chains (46 s) and the top's 80
  (672 s).
- ``make acceptance ACCEPTANCE_RUN="rsp_top 18"`` wrote runs/rsp_top_18_acceptance.rst (the
  committed copy is release 1.2's, which differs only in its commit and file dates). Its
  tap arrivals, engine clock pins and boundary slacks equal run 17's figure for figure, and
  the port-budget check passed against the budgets written from run 17 (least margin
  0.1 ps).
- ``signoff run signoff/rsp_top.toml --record`` (1,400 s) gave ``SIGNOFF OPEN rsp_top (not
  signed off): 27 passed; open: goals`` and wrote runs/signoff.csv again, where only the
  top's power moved (270.321 to 270.32 mW).
- ``make rsp_top-images-final`` drew runs/images/rsp_top_18_route.png, which shows run 17's
  layout, as only thresholds changed.
