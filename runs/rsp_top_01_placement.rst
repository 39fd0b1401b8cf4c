Top 01: first placement with the routed engine's views
======================================================

This run took the top from its RTL, with the eight engines as hardened blocks described by
the views of run rsp_engine 04, through global and detailed placement. It decided that the
floorplan of the specification holds for the top's own logic and that placed timing is
within the 5% target, so the top can go on to its clock trial.

The outline follows from the engine's LEF and the strip and channel widths::

   [INFO FLW-0902] engine 127.224 x 104.760 um, die 588.924 x 243.540 um

The top's own logic stands in its strips, and the channels hold only buffers and taps.
An earlier pass of this run read, from the project's placement report (``top_place.rpt``)::

   timing slow: setup WNS 16.8 ps, TNS 0.0 ps, hold WNS 13.8 ps
   timing fast: setup WNS 310.1 ps, TNS 0.0 ps, hold WNS -57.8 ps
   east flops          8703 cells     3172.2 um2
   west flops           647 cells      235.8 um2
   channels buffers    6126 cells      583.4 um2
   cells 31268, SLVT 0 (0.0%)

The clean rerun on the final scripts, with ``clk`` and the resets moved inside the die
edge, gave setup WNS +21.5 ps at SS (TNS 0) and hold WNS -56.8 ps at FF, with 31,329 cells
(5,747.9 um2, 78.7% of the core with the engines). The worst functional path runs from
``u_out_arbiter/g_engine[1].ack_pending[1]`` to ``u_out_arbiter/ack_register[60]`` at
+28.9 ps; the engines' ``scan_en`` pins read +21.5 ps, since the flow's own constraints
time that port as a plain input so that shift paths get hold repair. Hold at FF misses
before any clock tree, with ideal clocks, and is left for hold repair after the tree.
Global placement ended at an overflow of 0.194.

.. image:: images/rsp_top_place.png

Congestion
----------

A global route of the placed top (5 iterations, not kept) ended at a total overflow of
12,572, 9,252 of it on M6, with M6 at 38% of its capacity and M7 at 3.4%. The M6 map is hot
in a band around the central channel and about 25 um into each engine row, growing toward
the east.

.. image:: images/rsp_top_place_congestion_M6.png

Most of it comes from how the router models M6 over a block whose top obstruction is M5:
it keeps about 43% of the M6 tracks over the engines (2.29 M resources with the engines in,
3.87 M with them removed). With the engines' M5 obstruction replaced by a plain M5
blockage, as an experiment only, overflow fell from 20,516 to 2,618 in 3-iteration runs.
What remains is near the engines' north edges (about 720 pins each) and in the central
channel, and it is the first thing to read at the top's routing stage. Detailed routing
was not started.

The 16 chains of the top's own logic hold 584 or 585 flops each.

Not checked in this run: the clock trial, the H-tree, global and detailed routing, and any
figure that needs a built clock (insertion, skew, tap arrivals, hold after the tree).

Earlier runs of this level used stand-in views of the engine and a stand-in netlist while
the RTL was written. In one of them detailed placement failed (``DPL-0017``, cannot place
an arbiter flop in the east strip), and the flow now legalizes the strips on their own
(``legalize_strips.tcl``) before the detailed placement of the rest.

The clean rerun used the scripts of the commit that added this record, except that its
constraints had no driving cell on ``clk``, which the sign-off command's driver check asked
for afterwards.
