Release 1.2: both levels from a clean checkout (run rsp_top 18)
================================================================

Release 1.2 is the build of commit 9c5d132 from a fresh clone of the repository with an
empty build folder. Against release 1.1 it adds the threshold step of the top's ECO stage
(commit b44999b, flow/rsp_top/threshold_eco.tcl; 9c5d132 changes only a comment of that
script). Its top is run rsp_top 18: the final DEFs of the top's routed base and of its ECO
are byte-identical to those of run rsp_top 18 on the release 1.1 clone
(runs/rsp_top_18_threshold_eco.rst), and the engine's DEF to run rsp_engine 10's.

Commands
--------

::

   git clone <repository> v3 && cd v3                  # at b44999b
   make signoff                                         # both levels from an empty build folder
   git pull                                             # to 9c5d132 during the top's build, before its ECO stage
   signoff run signoff/rsp_engine.toml --release --out build/signoff/release_rsp_engine
   make xcheck; make handoff; make scan-shift           # beside make signoff's sign-off runs
   make acceptance ACCEPTANCE_RUN="rsp_top 18" ACCEPTANCE_COMMIT=9c5d132
   make rsp_top-images-final

The engine was built from 12:45 to 14:28 (6 threads, its abstract included) and the top from
14:28 to 15:55 (8 threads); the pull to 9c5d132 came before the top's ECO stage, the only
stage that reads the changed script. After the build, ``make -n rsp_engine-build`` and
``make -n rsp_top-build`` at 9c5d132 read every stage of both levels as up to date.
``make signoff`` took 13,610 s in all and ended with exit status 0. Every figure of the
top's sign-off report equals run 18's first build but the bench's simulation time.

make signoff
------------

``build/signoff/summary.txt`` of the clean checkout, which ends ``SIGNOFF SUMMARY OPEN``:
the one open item is the listed aspect-ratio goal.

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
     - setup WNS +33.5 ps (func SS); hold WNS +0.8 ps (shift FF, ``scan_in[65]``)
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
     - engine 20.10%, top 9.21%
   * - scan_chains
     - PASS
     - engine 8 chains of 520, top 80 chains of 189 to 611 flops
   * - engine_utilization
     - PASS
     - 54.12% at synthesis, 59.79% routed

Sign-off of the top: setup +59.2 ps (func SS), hold +4.0 ps at FF in both modes, no pin
over the slew or capacitance limit, IR drop 1.68%, power 270.3 mW at TT, cell area
6,146.6 um2; drc, lvs, routing, clocks, equivalence, bench, coverage, mutants and record
pass.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
     - Time
   * - rsp_engine
     - ``SIGNOFF PASS rsp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
       levels, faults``
     - 575 s
   * - rsp_top
     - not run: a release run allows nothing open, and the aspect-ratio goal stays open on
       the pending list with a ``limit:`` reason (release 1.0's top release run failed on it
       alone)
     - -

The engine is released. The top is not: its one open item is the goal that the locked
limits state in figures the command does not measure.

What else ran
-------------

* ``make xcheck``: passed (36 s).
* ``make handoff``: ``handoff: PASS 15 views at commit 9c5d132`` (231 s).
* ``make scan-shift``: ``SCAN PASS rsp_engine: 8 chains, at most 800 flops each (56 s)``
  and ``SCAN PASS rsp_top: 80 chains, at most 800 flops each (699 s)``, on the hand-off
  databases of this build.
* ``make acceptance``: runs/rsp_top_18_acceptance.rst, whose figures equal run 17's and
  run 18's first build's; ``port_budgets: PASS 0 pin figures over their budget, least
  margin 0.1 ps``.
* ``make rsp_top-images-final``: runs/images/rsp_top_18_route.png and, smaller,
  rsp_top_18_small.png.
* No ``--record`` run was made on this build: runs/signoff.csv was recorded from run 18's
  first build, whose sign-off figures this build equals.

.. image:: images/rsp_top_18_route.png
