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

Whole sign-off of the trial route
---------------------------------

With the structure allowances of commit 7bed6c5 not yet in place, the whole command ran on
the same trial database in both modes (``signoff run`` on the trial copy of the
configuration, ``-j 6``, 52 minutes, most of it drc). Its verdict line::

   SIGNOFF FAIL rsp_top_trial (not signed off): 21 passed; failed: structure, macros, grid, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, placement, design, crossings, equiv, parasitics, corners, coverage,
exceptions, constrained, sdc, lvs, power, routing, bench, rtl, gatesim (24 of 24), mutants,
levels (the engine's whole run of this session, ``SIGNOFF PASS``) and goals. The failures
not shown above:

::

   FAIL  structure    4 of 6 items passed, 55 s
           fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": ack_out_data[319], dlv_out_data[70], dlv_out_data[71], s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": seg_in_data[59], seg_in_data[60], seg_in_data[61], seg_in_data[62], seg_in_data[63] and 8 more
   FAIL  drc          3 of 4 items passed, 3005 s
           fail rule/M6.W.2: 778 of 'Max. vertical width of M6 : 640nm' at (18.43, 125.80) in rsp_top, (563.83, 125.80) in rsp_top, (12.84, 110.97) in rsp_top and 775 more; stock blocks have none
           note: the deck ran on 300 of the die's 1500 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rsp_top_trial: run once with --record, and commit it

- structure: these are the reserved bits of the descriptors and bit 0 of the AXI
  responses, which carry only OKAY or SLVERR. They are now listed under ``[[allow]]`` in
  ``signoff/rsp_top.toml`` with those reasons.
- drc M6.W.2: the three markers named lie where the clock trunk and the H-tree's legs meet
  in the west strip and at the east strip's root, on the wide non-default rule's M6 wires.
  The cause was not examined in this session; it stays a miss of the routed top.
- record: the trial configuration has no row, since its figures are not the top's.

The project's own scripts on the trial database
-----------------------------------------------

- ``scripts/signoff/flat_sta.py`` on the two levels' sign-off outputs (the top's trial run
  and the engine's whole run of this session) first left 4,171 loaded nets without
  parasitics, and every flat script stopped with ``ERROR func SS: 4171 loaded nets have no
  parasitics``. They were the engines' port nets (for example ``u_engine_0/hold6613/A`` on
  ``seg_data[0]``): each level's SPEF holds only its own side of a port net, and OpenSTA
  keeps one parasitic network per net. ``scripts/signoff/stitch_spef.py`` (commit fbd3a62)
  now joins the two SPEFs into one flat file, merging each engine's port net into the top
  net at that pin. Run again (9 minutes), all four sessions read 0 unannotated nets, and
  the flat scripts gave:

  .. list-table::
     :header-rows: 1

     * - Script
       - Result (limit)
     * - ``flat_timing.py``
       - setup -287.9 ps at SS; hold -63.4 ps at SS and -96.6 ps at FF, 1,227 endpoints at FF,
         worst from ``u_engine_3`` ``res_data`` into the arbiter's beat registers with
         -197 ps of clock skew (0)
     * - ``clock_insertion.py``
       - core_clk 811.5 ps at SS, 582.9 ps at FF (600); axi_clk 697.7 ps at SS (700)
     * - ``clock_skew.py``
       - core_clk 117.6 ps at SS, 121.9 ps at FF; boundary paths 232 ps (100)
     * - ``tap_spread.py``
       - 17.3 ps at SS, 16.9 ps at FF (15)

  Timing is unrepaired here. The clock figures are not: the routed tree is about 140 ps
  slower than the tree stage's estimate (top registers 745 to 812 ps at SS against 624 to
  669), and its taps spread more than twice as far. The tree stage estimates clock wires as
  the H-tree's wide M6 wires, which the leaf nets on M4 and M5 are not. That estimate has
  to come closer to the routed tree before insertion and skew can be judged at the tree
  stage.
- ``hold_buffers.py``: engine 9.20%, top 13.17% (11,730 cells, 855.1 of 6,493.4 um2) of
  cell area: a miss at the top.
- ``slvt_share.py``: engine 17.76%, top 0.00%.
- ``scan_chains.py``: engine 8 chains of 520 flops, top 80 chains of 520 to 585 flops.
