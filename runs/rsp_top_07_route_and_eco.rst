Top 07: the flow's own route, and its closing ECO
=================================================

This run is the top as the committed flow builds it: the tree-stage database of run
rsp_top 05, global routing with its own repair, detailed routing, GDS, then the closing ECO
on the routed database. It was not finished at the session's stop.

Commands
--------

Commit 95d10f4 for global and detailed routing and GDS, commit 6f8284b for the ECO, 8
threads::

   make rsp_top-grt
   make rsp_top-route
   make rsp_top-final
   make rsp_top-eco

Global route and its repair
---------------------------

Hold repair on global-route parasitics now aims 4 ps above the constraints, which carry the
specification's 10 ps hold uncertainty, instead of 10. Run rsp_top 05 had worked through
3,403 endpoints at about one buffer an iteration and had not finished in over an hour.

.. list-table::
   :header-rows: 1

   * - Item
     - Run rsp_top 05 (hold margin 10 ps)
     - This run (4 ps)
   * - overflow
     - 0 after 28 extra iterations
     - 0 after 28 extra iterations
   * - slew repair
     - 1,899 buffers in 1,034 nets
     - the same
   * - setup at SS after repair
     - +13.5 ps
     - +13.5 ps
   * - hold endpoints found
     - 3,403
     - 664
   * - hold buffers
     - about 1,000 when stopped
     - 623 (hold +4.0 ps above the margin)
   * - stage time
     - stopped after 1 h 34 min
     - 1 h 20 min

Detailed routing took 39 min 28 s and ended with 0 violations (77 after iteration 3),
1,149,646 um of wire and 524,419 vias.

Closing ECO
-----------

The ECO log of this run::

   [INFO FLW-0957] 128 clock leaf nets split.
   [INFO FLW-0950] ECO before repair: setup WNS at SS -13.2 ps (TNS -38.4), hold WNS at FF -101.8 ps (TNS -47210.8), 433 slew misses, worst slew slack -190.2 ps.
   [INFO RSZ-0038] Inserted 307 buffers in 293 nets.
   [INFO RSZ-0032] Inserted 4790 hold buffers.
   [INFO FLW-0950] ECO after repair: setup WNS at SS 10.4 ps (TNS 0.0), hold WNS at FF 4.0 ps (TNS 0.0), 14 slew misses, worst slew slack -51.4 ps.
   [INFO FLW-0951] ECO changed 6762 cells and removed 18.
   [INFO FLW-0952] ECO reroutes 48841 signal nets on 47853 cells near the changes.

Legalizing the new cells moved cells by up to 51.7 um (0.8 um on average) and added 4% of
wire length. With hold buffers spread over the whole top, the 2 um reach around each change
takes in nearly every net, so the ECO's incremental global route is in effect a whole one.
It ran single-threaded in ``GlobalRouter::endIncremental`` (maze routing, read with gdb)
for two hours without finishing, against 28 minutes for the whole global route of the same
top, and was stopped so that the session could land. The ECO therefore has no routed
database, hand-off database, GDS or sign-off run. The next attempt should take up all
guides and run a whole ``global_route`` after the repair instead of the incremental one.

What is not known
-----------------

- Hold before repair (-101.8 ps, TNS -47 ns) is worse than on the trial route's database
  before its own ECO (-89.7 ps, TNS -29 ns), although this run's global-route stage had
  repaired hold. Part of it is the hold from ``axi_clk`` that the ECO now repairs, and part
  may come from the split leaf nets, whose old nets keep their extracted wire to the
  registers that moved to the new buffer. Which part is which was not measured.
- 4,790 hold buffers on top of the 3,922 of the tree stage and the 623 of global routing
  will likely keep the top above the 10% hold-buffer target (13.17% on the trial route).
- 14 pins stayed over the slew limit after repair (worst -51.4 ps); they were not read.
