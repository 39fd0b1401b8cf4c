Top 13: the H-tree as extraction reads it, and its legs kept on M6
=================================================================

Run rsp_top 12 left three causes in its databases: the global route's estimate of the
H-tree, the H-tree's east legs routed on M2, and long wires over the slew limit. This run
took run 12's tree stage as it stood (copied to the variant r13; the tree-stage scripts of
HEAD differ from run 12's only in a shared procedure and message numbers) and ran global
route, detailed route, final and hand-off with the flow of commit a22c402.

Commands
--------

::

   # results/.../r13 holds copies of run 12's synthesis to tree-stage results and stamps
   make rsp_top-grt rsp_top-route rsp_top-final rsp_top-eco RSP_TOP_VARIANT=r13   # 8 threads
   make rsp_top-images-final RSP_TOP_VARIANT=r13
   signoff run signoff/rsp_top.toml -D handoff=r13_eco --out build/signoff/rsp_top_r13
   signoff run signoff/rsp_top.toml -D handoff=r13_eco --only slack,placement,size,power,routing,exceptions,constrained,bench,parasitics --record
   # the flat scripts on build/signoff/rsp_top_r13 with run rsp_engine 10's engine

Stage times: global route with its hold sessions 1,047 s, detailed route 1,491 s, final
232 s, hand-off 203 s; sign-off 1,292 s.

Global-route attempts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Settings
     - Outcome
   * - H-tree rule lifted from the estimate, M6 over the central channel kept half free, slew
       repair with a 120 um wire limit, hold margin 25 ps
     - stopped: the slew repair had not finished after 38 minutes (29,000 of 36,400 nets).
       An earlier start without the M6 band was stopped for the band.
   * - as above, no wire limit
     - stopped: the two-corner repair found 12,742 endpoints under the 25 ps margin, mostly
       scan paths, which would have cost far more than the 10% hold-buffer limit
   * - as above, hold margin 8 ps (commit a22c402)
     - no overflow; slew repair 1,088 buffers in 560 s; 52 hold buffers in the two-corner
       repair, 87 in the fast session; setup +35.7 ps, hold +8.0 ps (FF) and +25.2 ps (SS)
       on the estimate

With the H-tree read as extraction reads it, the stage's estimate agreed with the tree
stage's: the two-corner repair found 52 hold misses, where run 12's sessions, on the
estimate with the rule, had passed 634 paths that sign-off then failed.

Routes of the H-tree
--------------------

Metal per layer of the H-tree's legs in the hand-off DEF, um:

.. list-table::
   :header-rows: 1

   * - Net
     - Run 12
     - Run 13
   * - clk_split_east
     - M2 114.7, M6 10.8
     - M2 1.8, M6 123.6
   * - clk_leg_east_1
     - M2 111.6, M6 15.8
     - M2 1.0, M6 125.9
   * - clk_root
     - M2 31.4, M6 219.6
     - M2 0.1, M6 251.3
   * - clk_split_west
     - M6 121.2, M7 14.1
     - M6 126.5, M7 91.0

Every leg now runs on M6 and M7. clk_split_west took 91 um of M7, a detour that the west
taps show: they come 8 to 11 ps after the east ones.

Sign-off (hand-off database)
----------------------------

``SIGNOFF FAIL`` only because the pending row on ``clocks`` from run 11 no longer had a
miss under it; the row is now removed, and what is left is pending (signoff/pending).
Passed: drc, routing, lvs, ir, macros, clocks, setup (+50.4 ps at SS) and hold in func
mode at every corner, and every function check.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - slack
     - shift mode, FF: -1.1 ps on one input-port path (s_axi_wdata[11] to
       u_axil_regs.cmd_window[11])
   * - electrical
     - 13 pins over the 320 ps slew limit at SS (worst input190/A, 351.2 ps) and 2 at TT,
       all the first buffers of scan inputs, placed in the central channel 136 um below
       their pins on the north edge
   * - goals
     - aspect_ratio cannot be judged (pending, the limit's figures)

runs/signoff.csv holds this run's figures (recorded with ``--only ... --record``).

Flat scripts
------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run 13
     - Run 12
   * - flat timing
     - setup +29.9 ps; hold met in func mode (+0.1 ps at FF), -1.6 ps at FF in shift mode
       (1 endpoint)
     - +30.4; -43.7 at FF (761 endpoints)
   * - insertion (600 ps)
     - core_clk 582 ps at SS, 406 at FF; axi_clk 481 ps: passes
     - 594 ps
   * - skew across the hierarchy (100 ps)
     - 85 ps at SS, 55 ps at FF; boundary paths 128 ps (SS) and 113 ps (FF)
     - 88 and 98; 164 and 146
   * - tap spread (15 ps)
     - 12.9 ps at SS, 10.7 ps at FF: passes
     - 27.8 and 27.0
   * - hold buffers (under 10%)
     - top 3.37%, engine 7.27%
     - 3.20%, 7.27%
   * - SLVT, chains, utilization
     - pass (top 9.42% SLVT)
     - pass

The worst boundary paths run from engine 2's result registers to the arbiter's beat
registers for engine 2 (skew -128.3 ps at SS as clock_skew.py reports it), and the engines'
registers span 514.6 to 582.4 ps at SS against the top's 497.5 to 542.1 ps; hold on those
paths is met (+0.1 ps flat at FF). The boundary figure is the one clock target left.

Pictures
--------

.. image:: images/rsp_top_13_route.png

The routed top of run rsp_top 13 as handed off (make rsp_top-images-final).
