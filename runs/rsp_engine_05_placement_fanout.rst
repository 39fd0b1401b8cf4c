Engine 05: fanout limit at placement, setup margin at global route
==================================================================

This run started again from the global placement of run 01, since only the repair that
follows it changed. The fanout limit left the repair at global route and now applies to the
repair at placement only, at 48 loads. The repair at global route keeps its 20% slew margin
and its 14 ps hold margin, and now repairs setup to 40 ps. The run was taken through
detailed routing, fill and GDS, the whole sign-off was run with ``--record``, and the
abstract was written again from the routed database.

Cause
-----

Run 04 missed setup at SS on seven bits of the configuration response::

   fail setup/func/SS: -0.019016 ns (at least 0), u_range_unit/c9_index[7]$_DFF_P_/QN to u_config/cfg_rsp_data[12]$_SDFF_PN0_/D; 7 of 8768 endpoints miss, by 0.056 ns in all

The path runs from the result register's index through the forwarding compare of the state
memory, the select of the result register's state word and the ``read_state`` word select
into the response register. The select (one NAND3x2) reaches more than 140 mux inputs, and the
fanout limit of 24 had turned it into a chain::

    11   12.0733    0.1059    0.0991    0.6611 ^ u_state_memory/_5483_/Y (NAND3x2_ASAP7_75t_SL)
    24   19.6107    0.1115    0.0692    0.7303 ^ u_state_memory/fanout6227/Y (BUFx2_ASAP7_75t_SL)
     1    0.7671    0.0153    0.0560    0.7862 ^ u_state_memory/place2318/Y (BUFx5_ASAP7_75t_L)
    21   18.8616    0.1228    0.0661    0.8523 ^ u_state_memory/fanout6191/Y (BUFx2_ASAP7_75t_L)
    24   21.1538    0.1184    0.0839    0.9362 ^ u_state_memory/fanout6189/Y (BUFx2_ASAP7_75t_SL)
     5    4.9005    0.0199    0.0481    0.9843 ^ u_state_memory/place2316/Y (BUFx6f_ASAP7_75t_L)
    24   18.8746    0.1242    0.0672    1.0515 ^ u_state_memory/fanout6153/Y (BUFx2_ASAP7_75t_L)
    24   17.4368    0.1000    0.0784    1.1300 ^ u_state_memory/fanout6152/Y (BUFx2_ASAP7_75t_SL)
    24   17.4005    0.0998    0.0683    1.1983 ^ u_state_memory/fanout6151/Y (BUFx2_ASAP7_75t_SL)
     1    0.6002    0.0160    0.0625    1.2607 ^ u_state_memory/_6677_/Y (AND2x2_ASAP7_75t_R)

That is 540 ps from the select to the first mux gate. In run 03, without a fanout limit,
the same endpoints had more than the run's worst slack of +119 ps. The resizer meets a
fanout limit by walking the net's Steiner tree from the far end and inserting a buffer
wherever the loads below pass the limit, so a net that is spread along a row of muxes
becomes a chain with one stage for each limit's worth of loads. The timing repair that
followed at global route removed one buffer and resized 24 cells, and left the chains.

The same repair at placement builds the same kind of chain, only earlier, so the limit
sets how many stages the select gets. We compared the planned 32 with 48, which still
splits every net of the run 03 slew failure (62 to 89 loads), through the tree and global
route. The response figures are for the worst path into ``cfg_rsp_data``, and all figures
are the flow's own estimates. After the tree, the flow's worst paths run from ``scan_en``,
which the flow times with the enable free and sign-off holds at 0 in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit 32
     - Limit 48
   * - fanout repair at placement
     - 229 nets, 373 buffers
     - 117 nets, 146 buffers
   * - response path after the tree (ps)
     - +24.1
     - +61.1
   * - setup WNS after the tree, flow (ps)
     - +18.9
     - +60.0
   * - response path at global route, before repair (ps)
     - -24.5
     - +14.8
   * - endpoints under the 40 ps margin
     - 151
     - 16
   * - hold at the end of the repair (ps)
     - +12.4, short of the margin (RSZ-0064)
     - +14.0
   * - hold buffers added at global route
     - 45
     - 1,182
   * - global route, repaired: setup, hold (ps)
     - +40.4, +11.5
     - +44.1, +12.8

Fix
---

PRE_RESIZE_TCL sets the fanout limit of 48 in the placement repair's own session, so it does
not reach the tree or global route. The global-route hook no longer sets a fanout limit and
raises the setup margin to 40 ps, against the 32 ps that extraction took in run 04.
The trial at 32 stopped after global route.

Result
------

Global routing left no overflow, and detailed routing reached no violations after ten passes
(41 minutes on 7 threads)::

   Total          1048042        308938           29.48%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 12912.
   [INFO DRT-0199]   Number of violations = 0.

Setup now passes at every corner and in both modes. The worst path is still the response
path, from the result register's valid bit through the same select, now with +9.3 ps::

   PASS  slack        36 of 36 items passed, 79 s
   FAIL  electrical   7 of 13 items passed, 79 s
           fail slew/func/SS: 19 pins over; worst u_range_unit/_06346_/A 0.3343 ns (at most 0.32), u_range_unit/_06256_/A1 0.3342 ns (at most 0.32)

The select now reaches the first mux gate through seven buffers, two of them put in by the
slew repair at global route, in 460 ps where run 04 took 540::

    34   27.1221    0.1820    0.1203    0.6790 ^ u_state_memory/_5483_/Y (NAND3x2_ASAP7_75t_SL)
    20   18.0251    0.0585    0.0983    0.7773 ^ u_state_memory/place2318/Y (BUFx5_ASAP7_75t_L)
    10    8.1679    0.0542    0.0513    0.8286 ^ u_state_memory/fanout3084/Y (BUFx2_ASAP7_75t_L)
    18   17.1048    0.0327    0.0417    0.8703 ^ u_state_memory/load_slew6362/Y (BUFx12f_ASAP7_75t_R)
    22   18.3709    0.0298    0.0549    0.9252 ^ u_state_memory/load_slew6361/Y (BUFx16f_ASAP7_75t_R)
     1    1.9075    0.0108    0.0356    0.9609 ^ u_state_memory/place2316/Y (BUFx6f_ASAP7_75t_L)
    27   20.8938    0.1391    0.0641    1.0250 ^ u_state_memory/fanout3072/Y (BUFx2_ASAP7_75t_L)
    48   33.1531    0.1880    0.1141    1.1390 ^ u_state_memory/fanout3071/Y (BUFx2_ASAP7_75t_SL)
     1    0.6028    0.0200    0.0916    1.2307 ^ u_state_memory/_6677_/Y (AND2x2_ASAP7_75t_R)

Extraction took 35 ps off the global-route estimate of +44.1 ps, close to run 04's 32 ps.
The slew misses are all on one net of the range-insert unit, 23 loads on the BUFx5
``place2416``, so none of them is a select net of the kind that failed in run 03, and the
net is far below the fanout limit. At global route it read inside the 20% slew margin. It
fails by 14 ps at SS, 6 ps at TT and 12 ps at FF, and identically in the shift mode. The
next run should size that driver up or split its net (an ECO on this database would do),
and until then the miss stands in the pending list. The run itself gave::

   SIGNOFF FAIL rsp_engine (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

since the pending row was written while it ran.

Hold at FF came out at +2.5 ps, on the write data of the state SRAM (50 ps of hold), against
+12.8 ps at global route. That leaves less than the 4 to 6 ps that flat timing takes off
inside the engine, so the top's flat timing may show a small hold miss there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup WNS at SS (ps)
     - -19.0 (TNS -56)
     - +9.3 (TNS 0)
   * - hold WNS at FF (ps)
     - +5.7
     - +2.5
   * - slew misses at SS, FF
     - 0, 0
     - 19, 14 (one net, worst 334 ps)
   * - buffers from the repair at placement
     - none
     - 146 (117 nets over 48 loads)
   * - buffers from the repair at global route
     - 645 (335 nets over 24 loads, 2 slew misses)
     - 133 (81 slew misses with the margin)
   * - cell area (um2)
     - 3,624.7
     - 3,635.5
   * - hold buffers, share of cell area
     - 4,470, 9.0%
     - 4,519, 9.1%
   * - mean clock arrival at SS, skew, clock slew
     - 281 ps, 47 ps, 48 ps
     - 283 ps, 58 ps, 41 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - sign-off
     - FAIL (slack)
     - FAIL (electrical)

The abstract (LEF and the SS, FF and TT Liberty views) was written again from the routed
database and its extracted parasitics, each corner in a session of its own.

Not checked in this run: the DRC deck ran on a sample of windows, the SRAM figures rest on
their typical-only Liberty, and the trial at a limit of 32 was not routed, so its figures are
estimates only. The flow's own final report read hold as +0.03 ps, against sign-off's
+2.5 ps, since it reads the SPEF once for both corners.

.. image:: images/rsp_engine_route.png
   :width: 60%
