Top 05: the engine's routing view, and the first finished global route
========================================================================

This run found why the top's global route did not converge in runs rsp_top 03 and 04, fixed
it in the flow, and took the top from floorplan through global routing without overflow.

Cause
-----

OpenROAD's global router halves the capacity of a layer over every macro obstruction on the
layer below when that layer's default via is wide against its track pitch ("transition
layers", room for wide vias). M6 is such a layer. The engine's abstract obstructs M1 to M5
over its whole area, so the router kept half of M6 over the eight engines, which are 71% of
the die, and M6 is the only horizontal layer that the top may use there. The top never
places a via down to M5 over an engine, so that reserve was of no use.

Scratch sessions on the placed top of run rsp_top 04 (its database written to DEF and read
back with edited views of the engine, layer adjustments 0, no extra iterations) gave these
resources and overflows:

.. list-table::
   :header-rows: 1

   * - Engine view
     - M6 resource
     - M5 resource
     - Overflow (all layers)
   * - abstract as written (M1 to M5 obstructed)
     - 2,455,191
     - 1,500,473
     - 13,847
   * - no obstruction at all
     - 4,037,146
     - 4,948,886
     - not read
   * - M1 to M4 obstructed
     - 4,037,146
     - 3,000,646
     - not read
   * - M1 to M4 obstructed, M5 closed by a top-level blockage over each engine
     - 4,037,146
     - 1,482,914
     - 311

Removing only the M5 obstruction is what restores M6; a top-level routing blockage on M5
does not count as a macro obstruction for the halving. (The closing note of the last stop
said that removing the engine view's M5 obstruction in a scratch session had changed
nothing. How that edit was made is not on record; in this session ``dbBox_destroy`` on the
master's obstructions left all eleven in place, so the earlier result is taken as an edit
that did not take effect.)

Fix
---

The top now reads a routing view of the engine (``scripts/engine_routing_view.py``, make
target ``rsp_top-routing-view``): the abstract with its M5 obstruction cut to four bands of
0.54 um along the edges, where all signal pins lie (within 0.288 um of an edge). After the
power grid has dropped its via stacks onto the engines' M5 straps, the floorplan's
``flow/rsp_top/engine_blockage.tcl`` puts a routing blockage on M5 over each engine's
interior, so M5 stays closed to the top's wires. The delivered abstract is unchanged, and
sign-off reads it. With the top's own layer adjustments (M2 to M5 0.25, M6 and M7 0.05) and
the H-tree's wide rule, the placed top of run rsp_top 04 then routed without overflow after
28 extra iterations in a scratch session, with no wide rule dropped.

The flow run
------------

Commit 8c8902d, ``make rsp_top-place rsp_top-cts rsp_top-grt`` at 8 threads, from
floorplan, since the engine's master changed. The floorplan log shows::

   [INFO FLW-0933] M5 routing blockage over the interior of 8 engines

The clock tree stage (reports/htree.rpt of this run) gave the same tree as run rsp_top 02:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - tap arrivals (ps)
     - 287.2 to 295.2, spread 8.0
     - 169.9 to 173.9, spread 3.9
   * - top registers' arrival (ps)
     - 623.9 to 669.1
     - 362.2 to 395.8
   * - setup / hold WNS after repair (ps)
     - +15.9 / +14.5
     - +233.2 / +3.5

with 3,922 hold buffers inserted at this stage (2,717 in run rsp_top 02). The global router's
resources and result::

   M6         Horizontal    4003491       3547271          11.40%
   M7         Vertical      4083779       3624929          11.24%
   ...
   Total         12106472       2020414           16.69%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 45986
   [INFO GRT-0303] Global routing runtime = 00:27:39

Overflow fell from 152 markers at iteration 10 to 49 at iteration 20, all but a few along
the gcell column at x = 558 um, where the east band of the engines in column 3 halves M6
and every result bus leaves for the east strip; it was 0 after 28 iterations.

The stage's own repair on global-route parasitics then ran, and had not ended when this
record was written (session stop):

- repair_design: ``[INFO RSZ-0034] Found 1038 slew violations.`` and ``[INFO RSZ-0038]
  Inserted 1899 buffers in 1034 nets.``, about 75 minutes, most of them in the last 10,000
  of 46,189 nets;
- repair_timing, setup: from -126.3 ps (41 endpoints, worst ``u_out_arbiter/ack_register``)
  to +13.5 ps at SS;
- repair_timing, hold: ``[INFO RSZ-0046] Found 3403 endpoints with hold violations.``,
  about 1,000 buffers in after 10 minutes, the latest on scan inputs (SI) in the east strip.

So ``5_1_grt.odb`` was not written by this run, and detailed routing did not start.

.. image:: images/rsp_top_cts.png

The top after its clock tree (M6 to M9 hidden): the engines' M5 straps and blockages, the
strips and the buffers in the channels.
