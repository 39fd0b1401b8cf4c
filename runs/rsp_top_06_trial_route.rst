Top 06: trial route of the tree-stage database, and its sign-off
=================================================================

The global-route stage's own repair took over two hours in run rsp_top 05 and did not
finish before the stop. This run routed the tree-stage database of run rsp_top 05 without
that repair, through detailed routing to GDS, and ran the timing and layout groups of the
top's sign-off on it, to find what the routed top fails before the flow's own repaired route
(run rsp_top 07) was done. Its database is a trial: it is not the signed-off top.

Commands
--------

Commit 95d10f4, 8 threads. The result folders of run rsp_top 05 (up to ``4_cts.odb``) were
copied to a variant ``trial``, then::

   make rsp_top-grt RSP_TOP_VARIANT=trial RSP_TOP_GRT_REPAIR=0
   make rsp_top-route rsp_top-final RSP_TOP_VARIANT=trial

Sign-off ran on a copy of ``signoff/rsp_top.toml`` whose ``odb`` and ``gds`` name the trial
(not committed): ``signoff run ... -j 3 --only timing,layout`` (about 15 minutes).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route
     - 0 overflow after 28 extra iterations, 1,263,847 um, 32 min (no repair)
   * - detailed route
     - 15,446 violations after iteration 0, 37 after 3, 0 at the end; 1,149,816 um and
       519,275 vias; 35 min 21 s
   * - GDS
     - merged with the engine's ECO'd GDS (``rsp_top-final``)

.. image:: images/rsp_top_06_trial_route.png

Picture (``make rsp_top-images-final RSP_TOP_VARIANT=trial``): the routed top, supplies
hidden. M6 (horizontal) and M7 (vertical) carry the top's wires over the engines; the east
strip's result buses fill the east edge.

Sign-off, timing and layout groups
----------------------------------

The tool's own lines::

   PASS  placement    4 of 4 items passed, 41 s
   FAIL  grid         6 of 7 items passed, 86 s
           fail pins: 148 supply pins are on no net of their kind (global_connect ties cells that were added late): htree_engine_pad_6_2/VDD, ...
   FAIL  macros       6 of 7 items passed, 366 s
           fail lef/rsp_engine: 1 differences from the LEF that the layout was made with: the obstructions on M5
   FAIL  electrical   7 of 13 items passed, 376 s
           fail slew/func/SS: 2714 pins over; worst u_out_arbiter/g_engine[2].beat_data[95]$_DFF_P_/D 1.088 ns (at most 0.32), ...
   FAIL  slack        23 of 30 items passed, 377 s
           fail setup/func/SS: -0.28794 ns (at least 0), u_out_arbiter/g_engine[0].ack_pending[0]$_SDFFE_PN0P_/QN to u_out_arbiter/ack_register[37]$_DFF_P_/D; 107 of 20052 endpoints miss, by 7.95 ns in all
           fail hold/func/SS: -0.061982 ns (at least 0), u_axil_regs.cmd_seq[14]$_SDFFE_PN0P_/QN to u_cfg_bridge.cfg_req_data[14]$_DFF_P_/SI; 534 of 20050 endpoints miss, by 10.07 ns in all
           fail hold/func/FF: -0.089671 ns (at least 0), u_engine_3/res_data[180] to u_out_arbiter/g_engine[3].beat_data[180]$_DFF_P_/D; 910 of 20050 endpoints miss, by 32.67 ns in all
   PASS  corners      11 of 11 items passed, 377 s
   PASS  power        3 of 3 items passed, 573 s
   ERROR ir           0 of 1 items passed, 573 s
           error run: the current of htree_engine_pad_6_2, htree_engine_pad_4_2, htree_engine_pad_2_2 and 71 more cannot be counted, since their supply pins are on no supply net
   PASS  routing      6 of 6 items passed, 696 s
   FAIL  clocks       11 of 13 items passed, 872 s
           fail slew/func/TT: 102.32 ps (at most 60), u_out_arbiter/g_engine[3].beat_data[198]$_DFF_P_/CLK; 77 of 9350 pins over
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  constrained  19 of 19 items passed, 873 s
   PASS  sdc          20 of 20 items passed, 873 s

The function, logic, decks and project groups were not run.

Diagnosis and what followed
---------------------------

- Slack and electrical: expected without any repair after the tree stage. The closing ECO
  (``flow/rsp_top/eco.tcl``, ``make rsp_top-eco``) repairs slew, setup and hold on the
  routed database's extracted parasitics. Its run on this trial read setup -287.9 ps,
  hold -89.7 ps and 2,714 slew misses before repair, and setup +11.8 ps, hold +4.0 ps and
  20 slew misses (worst -133 ps) after repair, in a few minutes.
- Hold from ``axi_clk`` into ``core_clk`` (-62 ps at SS, a scan path from the register block
  into the configuration bridge, whose gated branch arrives 185 ps after the register
  block's): the tree stage's flow-only exception had kept the flow from repairing any hold
  from ``axi_clk``. The two-corner session only makes such paths look better at FF, so the
  ECO reads a copy of the constraints without that one exception and repairs them.
- Clock slew at TT: the east strip's leaf nets of 30 registers span up to 98 um (half
  perimeter) in the tall strip. The ECO splits each leaf net over 55 um with a second buffer
  of the same kind on the same parent net (128 nets on this database).
- Grid and ir: the pad buffers that ``post_cts.tcl`` adds after the H-tree are
  do-not-touch, and ``global_connect`` leaves such cells alone, so 74 cells had no supply.
  The ECO lifts the mark while it ties the supplies, and stops with an error if any supply
  pin stays open (the same count read 148 on this database, 0 after the change).
- Macros: the database was routed against the engine's routing view. ``make
  rsp_top-handoff`` writes the ECO'd top as DEF and reads it again with the delivered
  abstract in place of the routing view; the top-level M5 blockage comes along. On this
  database the step read the abstract's M5 obstruction over 99% of each engine, and failed
  (2%) when given the routing view instead.
