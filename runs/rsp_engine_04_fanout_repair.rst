Engine 04: fanout limit and hold margin at global route
=======================================================

This run started again from the clock-tree database of run 02, with the fixes that run 03
called for. The repair at global route now has a fanout limit of 24, a 20% slew margin and a
hold margin of 14 ps. The unread inputs are listed under ``[[allow]]``. The run was taken
through detailed routing, fill and GDS, and the whole sign-off was run with ``--record``.

::

   [INFO RSZ-0035] Found 335 fanout violations.
   [INFO RSZ-0038] Inserted 645 buffers in 336 nets.
   [INFO RSZ-0094] Found 151 endpoints with setup violations.
       0* | ... |  -94.711 | ... | u_state_memory/u_state_sram/read_data\[24\]$_DFFE_PP_/SE
   final | ... |   12.727 | ... |
   [INFO RSZ-0046] Found 1459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1408 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  slack        35 of 36 items passed, 70 s
           fail setup/func/SS: -0.019016 ns (at least 0), u_range_unit/c9_index[7]$_DFF_P_/QN to u_config/cfg_rsp_data[12]$_SDFF_PN0_/D; 7 of 8768 endpoints miss, by 0.056 ns in all
   SIGNOFF FAIL rsp_engine (not signed off): 26 passed; failed: slack

Global routing again left no overflow, and detailed routing reached no violations after 15
passes (41 minutes). The slew misses and the unread inputs are gone, and hold at FF is now
+5.7 ps. Setup at SS misses by 19 ps on seven bits of the configuration response. That path
runs from the result register's index through the forwarding compare to the selected state
word and the response register in one cycle. The fanout limit split the forwarding select
nets of the state memory into chains of up to six BUFx2 (fanout6227 to fanout6151 in the
report), each with 21 to 24 loads, which added about 400 ps to the path. The repair at global
route brought it to +12.7 ps against estimated parasitics, and extraction took 32 ps more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - setup WNS at SS (ps)
     - +119.2
     - -19.0 (TNS -56)
   * - hold WNS at FF (ps)
     - +2.7
     - +5.7
   * - slew misses at SS, FF
     - 35, 59
     - 0, 0
   * - cell area (um2)
     - 3,478.3
     - 3,624.7
   * - hold buffers, share of cell area
     - 3,107, 6.5%
     - 4,470, 9.0%
   * - mean clock arrival at SS, skew, clock slew
     - 280 ps, 48 ps, 39 ps
     - 281 ps, 47 ps, 48 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - sign-off
     - FAIL (structure, electrical, record)
     - FAIL (slack)

The next run should not take the fanout limit as a blanket at global route, where only the
post-route repair is left to recover timing. We plan to set it at placement (about 32, where
the placer and the repair after the tree can still shorten the buffered select nets) and to
repair setup at global route with a margin of about 40 ps, which covers the 32 ps that
extraction took. The hold buffers are close to the specification's 10% of cell area, so the
hold margin should not rise further.

Not checked in this run: the DRC deck again ran on a sample of windows, and the SRAM figures
rest on their typical-only Liberty.

.. image:: images/rsp_engine_route.png
   :width: 60%
