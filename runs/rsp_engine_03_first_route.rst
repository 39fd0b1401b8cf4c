Engine 03: first route, GDS and whole sign-off
==============================================

This run took the clock-tree database of run 02 through global routing, detailed routing,
fill and GDS, and ran the whole sign-off on the result.

Global routing left no overflow on any layer after six extra iterations, and timing at
global route was met with margin, so detailed routing went ahead::

   [INFO GRT-0096] Final congestion report:
   M3              325455        115437           35.47%             0 /  0 /  0
   M5              238619         28095           11.77%             0 /  0 /  0
   Total          1048024        306082           29.21%             0 /  0 /  0

The route guides carry 270, 279 and 264 nets on M3 and M5 across the mouths of the three
SRAM pin gaps, against the 278 of the floorplan estimate. Detailed routing went from 13,047
violations after the first pass to none after the eighth, in 33 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 13047.
   [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run took 17 minutes and failed on three checks::

   FAIL  structure    5 of 6 items passed, 30 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": seg_data[48], ...
   FAIL  electrical   7 of 13 items passed, 101 s
           fail slew/func/SS: 35 pins over; worst u_output_queue/_4335_/A1 0.3454 ns (at most 0.32), ...
           fail slew/func/FF: 59 pins over; worst u_output_queue/_4335_/A1 0.3576 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 101 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rsp_engine: run once with --record, and commit it
   SIGNOFF FAIL rsp_engine (not signed off): 25 passed; failed: structure, electrical, record

The unread inputs are the engine-select bits conn[2:0] (seg_data[50:48]) and the reserved
bits 63:59 and 95:88 of the segment descriptor, which the engine ignores by design. They are
now listed under ``[[allow]]`` with that reason.

The slew misses sit on the far pins of about 20 select nets in the output queue and the state
memory, each with 62 to 89 loads on one INVx13. The driver's own slew is 108 ps, and the
extracted wire adds 110 ps of delay to the far pins, which placement estimates had put under
100 ps of slew. The repair at global route now runs with a fanout limit of 24 and a 20% slew
margin. Hold at FF came out at +2.7 ps against +8.0 ps at global route, which leaves less
than the 4 to 6 ps that flat timing takes off inside the engine, so hold is now repaired to
14 ps. The record check needs a row in runs/signoff.csv, which a run with ``--record``
writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Sign-off (extracted)
   * - setup WNS at SS (ps)
     - +137.2
     - +119.2
   * - hold WNS at FF (ps)
     - +8.0
     - +2.7
   * - cell area (um2)
     - 3,535.8
     - 3,478.3 (without taps)
   * - mean register clock arrival at SS (ps)
     - 289
     - 280
   * - clock skew, port skew, clock slew
     -
     - 48 ps, 23 ps, 39 ps
   * - router violations, DRC
     -
     - 0, 0 (36 of 143 windows)
   * - static IR drop
     -
     - 0.11%

Everything else passed, among it bench, gate simulation, coverage, mutants, equivalence,
crossings, clocks, routing, LVS and the IR drop. The DRC deck ran on a sample of 36 windows
only, and the SRAM power and IR figures rest on the macro's Liberty and the 2.5 mW limit, so
they are estimates.
