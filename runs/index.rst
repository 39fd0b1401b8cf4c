Runs
====

Each row is one flow run that decided something. Slacks are at the slow corner (SS) for
setup and at the fast corner (FF) for hold, in ps, from the stage the row names. Overflow
is the global router's, and area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - rsp_engine 01
     - engine
     - earlier settings, in the record
     - placed
     - +222.3
     - 0
     - -2.5
     - -
     - -
     - 3,166.1
     - :doc:`rsp_engine_01_six_srams`
   * - rsp_engine 02
     - engine
     - earlier settings, in the record
     - clock tree, repaired
     - +177.7
     - 0
     - +8.0
     - -
     - -
     - 3,474.9
     - :doc:`rsp_engine_02_clock_tree`
   * - rsp_engine 03
     - engine
     - earlier settings, in the record
     - GDS, sign-off FAIL
     - +119.2
     - 0
     - +2.7
     - 0
     - 0
     - 3,478.3
     - :doc:`rsp_engine_03_first_route`
   * - rsp_engine 04
     - engine
     - 515d9ce
     - GDS, sign-off FAIL
     - -19.0
     - -56
     - +5.7
     - 0
     - 0
     - 3,624.7
     - :doc:`rsp_engine_04_fanout_repair`
   * - rsp_top 01
     - top
     - e96f702
     - placed
     - +21.5
     - 0
     - -56.8 (ideal clocks)
     - 12,572 (global route trial)
     - -
     - 5,747.9
     - :doc:`rsp_top_01_placement`
   * - rsp_engine 05
     - engine
     - 754d0bd
     - GDS, sign-off FAIL (electrical only)
     - +9.3
     - 0
     - +2.5
     - 0
     - 0
     - 3,635.5
     - :doc:`rsp_engine_05_placement_fanout`
   * - rsp_top 02
     - top
     - c1a9bf2
     - clock tree, repaired
     - +12.8
     - 0
     - +0.4
     - -
     - -
     - not read
     - :doc:`rsp_top_02_clock_trial`
   * - rsp_top 03
     - top
     - c1a9bf2
     - global route, stopped
     - +12.8 (tree stage)
     - 0
     - +0.4 (tree stage)
     - 2,733 after 15 of 30 iterations
     - -
     - not read
     - :doc:`rsp_top_03_global_route`
   * - rsp_engine 06
     - engine
     - 1b3c894 (before the write-order fix)
     - ECO, GDS, sign-off FAIL (routing, drc, lvs)
     - +8.0
     - 0
     - +8.9
     - 0
     - 10,127 (V1.M2.EN.2) and others
     - 3,645 (estimate from the hold-buffer share)
     - :doc:`rsp_engine_06_eco`
   * - rsp_top 04
     - top
     - ca3bd7d
     - global route, stopped
     - +11.5 (tree stage)
     - 0
     - +5.4 (tree stage)
     - 1,144 after 15 of 30 iterations; 2,102 after the NDR rounds
     - -
     - not read
     - :doc:`rsp_top_04_global_route`
   * - rsp_engine 07
     - engine
     - 1b3c894
     - ECO, GDS, SIGNOFF PASS
     - +8.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,642.4
     - :doc:`rsp_engine_07_signoff`
   * - rsp_top 05
     - top
     - 8c8902d
     - global route without overflow; its repair stopped at the session's end
     - +15.9 (tree stage)
     - 0
     - +3.5 (tree stage)
     - 0 after 28 of 40 iterations
     - -
     - not read
     - :doc:`rsp_top_05_global_route`
   * - rsp_top 06
     - top
     - 95d10f4
     - trial: routed without repair after the tree stage, GDS, whole sign-off FAIL
     - -287.9 (sign-off)
     - -7,950 (sign-off)
     - -89.7 (sign-off)
     - 0 after 28 of 40 iterations
     - 0 (router)
     - 6,493.4 (sign-off, without macros)
     - :doc:`rsp_top_06_trial_route`
   * - rsp_top 07
     - top
     - 95d10f4, ECO 6f8284b
     - routed (0 violations), GDS; closing ECO repaired, stopped in its incremental global route after 2 h
     - +10.4 (ECO, before reroute)
     - 0
     - +4.0 (ECO, before reroute)
     - 0 after 28 of 40 iterations
     - 0 (router)
     - not read
     - :doc:`rsp_top_07_route_and_eco`
   * - rsp_engine 08
     - engine
     - f20c929 (engine flow as in run 07)
     - rebuild on a new machine: ECO, GDS, SIGNOFF PASS
     - +8.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,642.4
     - :doc:`rsp_engine_08_rebuild`
   * - rsp_top 08
     - top
     - f20c929, ECO 5b2baae
     - whole flow, closing ECO with a whole reroute, hand-off, GDS, whole sign-off FAIL (ir,
       slack, clocks, electrical)
     - -282.9 (sign-off)
     - -9,213 (sign-off)
     - -65.2 at SS, -49.0 at FF (sign-off)
     - 0 after 32 of 40 iterations
     - 0 (sign-off drc)
     - 7,145.0 (sign-off)
     - :doc:`rsp_top_08_route_and_signoff`
   * - rsp_top 08 trials
     - top
     - 83d2d49 and the tree changes merged after run rsp_top 08
     - tree stage only, 30 trials
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rsp_top_08_tree_trials`
   * - rsp_top 09
     - top
     - d32fc52 to db1f52d (in the record)
     - whole flow, closing ECO with a whole reroute, hand-off, GDS; sign-off of ir, slack,
       clocks, electrical, grid, macros and (alone) drc only
     - -528.9 (sign-off)
     - -25,590 (sign-off)
     - -35.1 at SS, -77.3 at FF (sign-off)
     - 0 after 40 of 40 iterations (base); 0 after 40 of 40 (ECO)
     - pass (sign-off drc alone, 300 sampled windows)
     - not measured
     - :doc:`rsp_top_09_route_and_signoff`
   * - rsp_top 09 touch-up trials
     - top
     - 7c0adaa to db1f52d, on databases of run rsp_top 08
     - touch-up repair and four ways of routing its changes; none routed to the end
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rsp_top_09_touchup_trials`
   * - rsp_engine 09
     - engine
     - 9065e94 to be3536c (in the record)
     - square outline, four floorplans; routed base without repair at global route (final
       report, GDS, ECO stopped in its reroute), then routed again with slew and setup
       repaired at global route (grtx); part of sign-off on each
     - -93.4, then +43.1 (sign-off)
     - -3,875, then 0 (sign-off)
     - -13.7, then -13.5 at FF (sign-off)
     - 0 after 7 passes (fourth floorplan)
     - 0 (router); drc pass on 36 of 144 windows (first base)
     - 3,566.3 (final report, first base)
     - :doc:`rsp_engine_09_square`
   * - rsp_engine 10
     - engine
     - 7d42d2d (ECO on run 09), 5817154 (new tree), in the record
     - closing ECO on run 09's routed base; tree stage again with SRAM group drivers, routed,
       closing ECO, views, whole sign-off (SIGNOFF PASS)
     - +33.5 (sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 0
     - 0 (router); drc pass
     - 3,622.9 (sign-off)
     - :doc:`rsp_engine_10_sram_clock`
   * - rsp_top 13
     - top
     - a22c402, on run 12's tree stage
     - H-tree read without its rule at global route, central channel's M6 half free, hold
       margin 8 ps; global route to hand-off without ECO; whole sign-off, flat scripts
     - +50.4 (sign-off); +29.9 flat
     - 0
     - met in func mode; -1.1 at FF in shift mode, one input port (sign-off); -1.6 flat
     - 0
     - 0 (router); sign-off drc and routing pass
     - 6,094.5 (sign-off)
     - :doc:`rsp_top_13_htree_routes`
   * - rsp_top 14
     - top
     - 31e85df and 115c16d
     - input port buffers halfway to their loads, branch pads by measured arrival and none
       on the beat gates, shift-mode hold session; synthesis to hand-off; whole sign-off,
       flat scripts
     - +42.1 (sign-off); +17.1 flat
     - 0
     - +1.5 in func mode; -4.9 at FF in shift mode, 6 endpoints (sign-off); -4.3 flat
     - 0 (12 extra iterations)
     - 0 (router); sign-off drc and routing pass
     - 6,184.2 (sign-off)
     - :doc:`rsp_top_14_ports_and_pads`
   * - rsp_top 15 (release 1.0)
     - top
     - e4ee431, from a clean checkout
     - synthesis to hand-off with the global route's shift session (``scan_en`` free) and the
       second slew repair; make signoff, release runs of both levels, acceptance, hand-off
     - +68.6 (sign-off); +33.5 flat
     - 0
     - +1.8 at FF in shift mode, +3.5 in func mode (sign-off); +3.4 flat
     - 0
     - 0 (router); sign-off drc and routing pass
     - 6,192.9 (sign-off)
     - :doc:`rsp_top_15_release`, :doc:`rsp_top_15_acceptance`
   * - rsp_top 16
     - top
     - 3962ccd
     - scan inputs' port buffers at their pins; synthesis to hand-off; whole sign-off, flat
       scripts (insertion 571 ps, skew and tap spread pass)
     - +61.4 (sign-off); +33.5 flat
     - 0
     - +1.5 in func and shift mode (sign-off); -9.8 flat, on ``axi_phase`` and the top's
       scan inputs
     - 0 (20 extra iterations)
     - 0 (router); sign-off drc and routing pass
     - 6,138.3 (sign-off)
     - :doc:`rsp_top_16_scan_buffers`
   * - rsp_top 17 (release 1.1)
     - top
     - 1c449a5, from a clean checkout
     - scan buffers at their pins and a 15 ps hold margin on the segment, scan and
       ``axi_phase`` inputs at FF; make signoff, hand-off, acceptance (insertion 571 ps,
       skew and tap spread pass)
     - +59.2 (sign-off); +33.5 flat
     - 0
     - +4.0 at FF in both modes (sign-off); -4.0 flat, on two of the top's scan inputs
     - 0 (20 extra iterations)
     - 0 (router); sign-off drc and routing pass
     - 6,146.6 (sign-off)
     - :doc:`rsp_top_17_release`
   * - rsp_top 18 (releases 1.2 and 1.3)
     - top
     - b44999b, on the clone of release 1.1; 9c5d132 from a clean checkout, the same DEFs;
       b32595e on that build, nothing rebuilt (release 1.3, both levels signed off)
     - run 17's routed top with the ECO stage's threshold step: 66 input-path cells to a
       slower threshold, every wire as routed; make signoff, hand-off, acceptance
     - +59.2 (sign-off); +33.5 flat
     - 0
     - +4.0 at FF in both modes (sign-off); +0.8 flat (shift FF, ``scan_in[65]``)
     - 0 (run 17's route)
     - 0 (run 17's route); sign-off drc and routing pass
     - 6,146.6 (sign-off)
     - :doc:`rsp_top_18_threshold_eco`, :doc:`rsp_top_18_release`,
       :doc:`rsp_top_18_release_1_3`
   * - rsp_top 19 with rsp_engine 11 (release 1.4)
     - both
     - ea71cd8, on a fresh clone over release 1.3's build
     - leakage ECO: 6,517 engine and 8,424 top cells to a slower threshold in place; leakage
       at TT 0.8641 to 0.8210 mW (engine), 0.1437 to 0.1045 mW (top); goals of 60% missed
     - +10.0 engine, +10.4 top (sign-off); flat +2.5
     - 0
     - +3.4 engine, +4.0 top (sign-off); flat +0.8 (shift FF)
     - 0 (run 18's route)
     - 0 (frozen: no net rerouted); sign-off drc and routing pass
     - 6,146.6 (sign-off)
     - :doc:`rsp_top_19_leakage`
   * - rsp_top 20 with rsp_engine 12 (release 1.5)
     - both
     - e78a511 (top's sign-off at 805a6b7), on a fresh clone over release 1.4's build
     - leakage ECO, second build: 10,633 engine and 16,946 top cells, registers among them, to
       a slower threshold in place, the top held to the engine's port budgets; leakage at TT
       0.8641 to 0.8106 mW (engine, goal missed: SRAMs), 0.1437 to 0.0837 mW (top, goal met)
     - +10.0 engine, +10.1 top (sign-off); flat +10.0
     - 0
     - +8.5 engine, +9.1 top (sign-off); flat +5.5 (shift FF, ``scan_in[65]``)
     - 0 (run 18's route)
     - 0 (frozen: no net rerouted); sign-off drc and routing pass
     - 6,146.6 (sign-off)
     - :doc:`rsp_top_20_leakage`, :doc:`rsp_top_20_acceptance`
   * - rsp_top 25 (release 1.6's budgets and leakage ECO)
     - both
     - 7dc0fa7 and 62e6364, on run rsp_top 24's build
     - the top's paths to the far engines traced; port budgets written from release 1.6, with
       5 ps on each -max for the leakage configuration; leakage ECO of both levels built again
       and signed off (open on the engine's leakage goal); acceptance passes on both databases;
       a hold-buffer ECO at seven engine pins tried on a copy, did not route
     - +10.0 engine, +10.2 top (sign-off); flat +10.0
     - 0
     - +8.5 engine, +9.5 top (sign-off); flat +5.0
     - 0 (run 24's route)
     - 0 (frozen: no net rerouted); sign-off drc and routing pass
     - 6,413.6 (sign-off)
     - :doc:`rsp_top_25_budgets`, :doc:`rsp_top_25_acceptance`
   * - rsp_top 24 (release 1.6)
     - both
     - 727c681 (engine; equal at bfe1d11), bfe1d11 (top)
     - both levels from an empty build folder; first top build stopped in the closing ECO on
       21 slew misses at the long-wire guard's buffers on tie nets; guard mended, top built
       again from global route; whole sign-off of both levels and the leakage ECO, flat
       scripts, hand-off, acceptance (port budgets fail)
     - +49.5 (sign-off); +33.5 flat
     - 0
     - +5.7 (sign-off); +3.0 flat
     - 0
     - 0 (router); sign-off drc, routing and lvs pass
     - 6,413.6 (sign-off)
     - :doc:`rsp_top_24_release_1_6`, :doc:`rsp_top_24_acceptance`
   * - rsp_top 23 (the top's grid at SS)
     - top
     - release 1.3's top 805a6b7 read from 0e54040; grid trials on it; new top at 0dcf411
     - release 1.3's top read at SS (IR drop 2.07% on VSS, missed); grids tried on its routed
       top; the top with M8 straps in groups of four stopped in global routing (long-wire
       guard), routed by hand: IR drop 1.38% (VSS) at SS, no closing ECO
     - -
     - -
     - -
     - 0 (global route of the new top)
     - 0 in detailed routing of the new top; sign-off drc in the record
     - -
     - :doc:`rsp_top_23_grid_groups`
   * - rsp_top 22 (releases 1.3 and 1.5 built again)
     - both
     - engine 8b748c8, top and leakage ECOs 805a6b7, sign-off at SS from 3f55402 to 1982004
     - engine and its leakage ECO built and signed off at SS (IR drop 0.27%); top build
       in detailed routing, not yet signed off
     - engine +33.5 (sign-off)
     - 0
     - engine +3.4 (sign-off)
     - -
     - 0 (engine sign-off drc)
     - 3,622.9 (engine)
     - :doc:`rsp_top_22_ir_at_ss`
   * - rsp_top 21 (development builds toward release 1.6)
     - top
     - tree stage d3a9fed, later stages 445bbcd, on clones over release 1.3's build
     - boundary skew fix: pads and threshold swaps at the tree stage, global route and on the
       routed top; routed and trimmed, closing ECO stopped on one slew miss (FLW-0812)
     - flat +30.9
     - 0
     - flat +3.4; boundary skew 98.5 (SS), 86.7 (FF)
     - 0 after 13 of 40 passes
     - 0 (router); sign-off without the threshold step fails one slew pin
     - -
     - :doc:`rsp_top_21_boundary_skew`
   * - rsp_top 12
     - top
     - 667d0c0
     - per-corner port budgets, leaf split at 60 um, refitted clock wire rate, slew margin
       35%; from synthesis to hand-off without ECO; whole sign-off, flat scripts
     - +30.3 (sign-off); +30.4 flat
     - 0
     - -28.4 at FF, engine 2 into the arbiter (sign-off); -43.7 flat
     - 0
     - 1 (router, M3 spacing at engine 7); sign-off drc passes, routing fails on it
     - 6,139.1 (sign-off)
     - :doc:`rsp_top_12_budgets_and_leaves`
   * - rsp_top 11
     - top
     - 31f3156 to 630b5b2; second build from 9163c4b
     - grid off the engines, one-corner hold sessions at global route, leaves of 18; built
       twice (second against the engine's outline view), handed off without ECO
       (incremental ECO trial did not route); whole sign-off, flat scripts
     - met (sign-off); +20.2 flat
     - 0
     - -20.3 at FF, -23.5 at SS, input ports (sign-off); -11.0 flat
     - 0
     - 0 (router, second build); sign-off routing and lvs pass (first build: shorts)
     - -
     - :doc:`rsp_top_11_grid_and_hold`
   * - rsp_top 10
     - top
     - 9065e94 to 977b5f7 (in the record)
     - square engines, 2.08:1; global route with its repair, detailed route, final report,
       GDS, no closing ECO; sign-off without drc, lvs and the function checks
     - -6.4 (sign-off)
     - -20 (sign-off)
     - -30.6 at SS, -29.0 at FF (sign-off)
     - 0 after 13 of 40 passes
     - 0 (router); sign-off drc: 417 markers in two M5 rules (303 windows)
     - 5,757.7 (sign-off)
     - :doc:`rsp_top_10_square`
   * - rsp_top 09 clock layers
     - top
     - fea4e3a, on databases of run rsp_top 09
     - global-route and route trials of the clock layers; one leg's resistance
     - -
     - -
     - -
     - 11 (as run 09's trial), then 0 with the north band only
     - 0 (the trial's route)
     - -
     - :doc:`rsp_top_09_clock_layers`
