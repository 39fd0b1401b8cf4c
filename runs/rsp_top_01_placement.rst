Top 01: first placement with the routed engine's views
======================================================

This run took the top from its RTL, with the eight engines as hardened blocks described by
the views of run rsp_engine 04, through global and detailed placement. It decided that the
floorplan of the specification holds for the top's own logic and that placed timing is
within the 5% target, so the top can go on to its clock trial.

The outline follows from the engine's LEF and the strip and channel widths::

   [INFO FLW-0902] engine 127.224 x 104.760 um, die 588.924 x 243.540 um

The top's own logic stands in its strips, and the channels hold only buffers and taps.
From the project's placement report (``top_place.rpt``)::

   timing slow: setup WNS 16.8 ps, TNS 0.0 ps, hold WNS 13.8 ps
   timing fast: setup WNS 310.1 ps, TNS 0.0 ps, hold WNS -57.8 ps
   east flops          8703 cells     3172.2 um2
   west flops           647 cells      235.8 um2
   channels buffers    6126 cells      583.4 um2
   cells 31268, SLVT 0 (0.0%)
   area: cells 5734.9 um2, engines 106623.9 um2, core 142846.1 um2, utilization 78.7%

The worst setup endpoint is the engines' ``scan_en`` pin (16.8 ps), which the flow's own
constraints time as a plain input so that shift paths get hold repair. The worst functional
endpoints are the ACK output registers and the result buffer entries of columns 2 and 3 in
the east strip, at 27 to 34 ps. Hold at FF misses by 57.8 ps before any clock tree, with
ideal clocks, and is left for hold repair after the tree. Global placement ended at an
overflow of 0.194.

The 16 chains of the top's own logic hold 584 or 585 flops each.

Not checked in this run: the clock trial, the H-tree, global and detailed routing, and any
figure that needs a built clock (insertion, skew, tap arrivals, hold after the tree).

Earlier runs of this level used stand-in views of the engine and a stand-in netlist while
the RTL was written. In one of them detailed placement failed (``DPL-0017``, cannot place
an arbiter flop in the east strip), and the flow now legalizes the strips on their own
(``legalize_strips.tcl``) before the detailed placement of the rest.

The run used the scripts of commit 087c858, except that its constraints had no driving cell
on ``clk``, which that commit added for the sign-off command's driver check.
