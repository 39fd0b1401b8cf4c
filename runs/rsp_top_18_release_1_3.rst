Release 1.3: both levels signed off (run rsp_top 18)
====================================================

Release 1.3 is commit b32595e. Its design is release 1.2's: since release 1.2 (commit
9c5d132) only the locked limits, the documents, the acceptance and budget scripts and
runs/signoff.csv changed, and no flow stage reads any of them. The locked aspect-ratio goal
now divides ``die_width_um`` by ``die_height_um``, which sign-off measures, so the ``limit:``
row that kept release 1.2's top open was removed. The build is the one that release 1.2's
clean checkout made from an empty folder (runs/rsp_top_18_release.rst): the same clone was
pulled to b32595e, and ``make -n rsp_engine-build rsp_top-build`` read all 18 stages of both
levels as up to date, so nothing was rebuilt. The top is run rsp_top 18 and the engine run
rsp_engine 10.

Commands
--------

::

   git pull                                              # the release 1.2 clone, to e785d0b
   make signoff                                          # nothing rebuilt; the top failed record only
   signoff run signoff/rsp_top.toml --record --out build/signoff/record_rsp_top
   git pull                                              # to b32595e, which commits that runs/signoff.csv
   make -n rsp_engine-build rsp_top-build                # 0 stages would run, 18 up to date
   make signoff
   signoff run signoff/rsp_top.toml --release --out build/signoff/release_rsp_top
   signoff run signoff/rsp_engine.toml --release --out build/signoff/release_rsp_engine
   make acceptance ACCEPTANCE_RUN="rsp_top 18" ACCEPTANCE_COMMIT=b32595e
   make xcheck; make handoff; make scan-shift

The first ``make signoff`` at e785d0b passed every item but the top's ``record``, which
wanted the new ``aspect_ratio`` figure in runs/signoff.csv. The ``--record`` run wrote it
(``SIGNOFF PASS rsp_top: 28 passed``, 2.08289) and changed no other row, and b32595e commits
it. Everything below ran at b32595e on the same build.

make signoff
------------

``build/signoff/summary.txt`` ends ``SIGNOFF SUMMARY SIGNED OFF`` (3,827 s, exit status 0).

.. list-table::
   :header-rows: 1

   * - Item
     - Verdict
     - Figures
   * - signoff rsp_engine
     - PASS
     - ``SIGNOFF PASS rsp_engine: 28 passed``
   * - signoff rsp_top
     - PASS
     - ``SIGNOFF PASS rsp_top: 29 passed``; goals include ``aspect_ratio`` 2.0829 (1.8 to 2.2)
   * - flat_timing
     - PASS
     - setup WNS +33.5 ps; hold WNS +0.8 ps (shift FF, ``scan_in[65]``)
   * - insertion_delay
     - PASS
     - core_clk 571 ps at SS (limit 600), 402 ps at FF; axi_clk 484 ps (limit 700)
   * - clock_skew_hierarchy
     - PASS
     - spread 70 ps (SS) and 63 ps (FF); boundary paths 67 ps (SS) and 76 ps (FF), over the
       20 worst boundary paths of each check (see below)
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

Every sign-off figure equals release 1.2's: top setup +59.2 ps (the clock-gate check on
``ack_out_ready`` at SS), hold +4.0 ps at FF, IR drop 1.68%, power 270.32 mW at TT; engine
setup +33.5 ps, hold +3.4 ps.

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
     - 724 s
   * - rsp_top
     - ``SIGNOFF PASS rsp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
       faults``
     - 1,933 s

The ``lock`` check is not applicable in the clone, which has no ``../shared/lock`` beside it.
``signoff lock`` in the main checkout at b32595e passes (13 locked files, the testbench
among them, and 0 pending rows off the locked list).

What else ran
-------------

* ``make acceptance``: runs/rsp_top_18_acceptance.rst, now with the engine timed alone
  against its budget SDC (``make engine-budgets``), 962 s;
  ``port_budgets: PASS 0 pin figures over their budget, least margin 0.1 ps``. The
  engine's result link and scan input groups miss hold against the budget SDC by 24.9 ps
  and 1.1 ps, inside the 25 ps margin of the budgets' ``-min`` figures; flat timing of the
  same build passes them (+6.8 ps and +38.2 ps at FF), and that figure stands
  (doc/specification.rst, Budgets from flat timing).
* ``make xcheck``: passed (49 s).
* ``make handoff``: ``handoff: PASS 15 views at commit b32595e`` (336 s). It notes the tree
  as dirty: the acceptance record that ``make acceptance`` had just written differed from the
  commit.
* ``make scan-shift``: ``SCAN PASS rsp_engine: 8 chains`` (99 s) and ``SCAN PASS rsp_top: 80
  chains`` (1,538 s).

Weakness found after the release
--------------------------------

``clock_skew.py`` judges the boundary paths that the flat sessions keep, the 20 worst by
slack of each check (``flat_sta.py --paths 20``). A flat run of this build with every
boundary path kept (``--paths 100000``, func mode) reads 135.4 ps of clock share at SS on
``u_engine_2/u_output_queue/result_free`` into ``u_out_arbiter/g_engine[2].beat_first``
(slack positive), over the specification's 100 ps, and 94.9 ps at FF. The script passes as it
stands, so release 1.3's skew figure covers the worst-slack paths only. The leakage ECO's
flat run, whose slacks moved, brought such paths into the 20 (runs/rsp_top_19_leakage.rst).
