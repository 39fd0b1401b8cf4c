Top 12: per-corner port budgets, leaf split, refitted clock wires
=================================================================

Run rsp_top 11 missed sign-off on input-port hold, 31 slew limits and two register clock
pins at TT, and flat timing on insertion and skew. Each miss had a cause that this run
fixed in the flow; the top was rebuilt from synthesis against the views of run
rsp_engine 10 (unchanged) and handed off from its routed base.

Commands
--------

From commit 667d0c0 (the changes are in that commit; 1c1b0a2 only turned the ECO's reroute
off by default, which this run asked for on the command line)::

   make rsp_top-place rsp_top-cts rsp_top-grt rsp_top-route rsp_top-final   # 8 threads
   make rsp_top-eco RSP_TOP_ECO_ROUND1=0
   make rsp_top-images-final
   signoff run signoff/rsp_top.toml
   # then the flat scripts, as make signoff's scripts/signoff/run_all.py runs them

Stage times: synthesis to placement 494 s, tree 157 s, global route with its hold
sessions 1,370 s, detailed route 1,735 s, final 222 s, hand-off 188 s; sign-off 1,225 s,
flat scripts 416 s.

Changes and what they were for
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause in run 11
   * - The one-corner hold sessions read the functional constraints again
       (flow/rsp_top/hold_corner.tcl)
     - The port budgets count from the register nearest the mean clock arrival. The flow kept
       the register that the tree stage chose for both corners at once
       (g_engine[0].beat_data[43]), about 20 ps from the mean at FF, and sign-off picks its
       own at each corner; the flow repaired input-port hold against the wrong reference.
   * - Leaf nets whose registers span more than 60 um are split at the tree stage
       (flow/rsp_top/post_cts.tcl)
     - A leaf of the ack gate drove 13 registers from y = 138 to 259 um (76.3 ps at TT).
   * - The tree builder's clock wire estimate went from 0.048 kohm and 0.184 fF per um to
       0.020 and 0.15 (flow/rsp_top/config.mk)
     - The old rate was fitted to run 06, whose clock nets ran on M2 to M5. On run 11's
       routed base it read the top's registers' mean at 569.0 ps (SS) and 420.2 ps (FF)
       against 536.8 and 394.0 ps extracted, while the taps agreed within 3 ps; the engines
       were padded against it and came 55 ps after the top's registers at SS. Rates of
       0.016 and 0.024 at 0.15 fF read 535.6 and 541.7 ps (SS) and 387.7 and 394.6 ps (FF)
       on the same layout.
   * - Global-route slew margin 20% to 35% (flow/rsp_top/flow.mk)
     - Over 937 sampled nets the extracted wire capacitance was 0.98 times the global
       route's estimate at the median and 1.43 at the 99th percentile; the nets that broke
       the limit read 1.34 to 1.41 (net18606: 52.2 against 37.1 fF).

Tree stage
----------

::

   [INFO FLW-0929] 59 clock leaf nets split over 60 um.
   [INFO FLW-0931] 31 pad buffers ahead of 49 branches, the latest at 536.5 ps at SS.
   [INFO FLW-0992] Engines' registers against the top's before padding: -11.2 ps at SS, -30.5 ps at FF.
   [INFO FLW-0930] 1 pad buffers each ahead of the engines; engines' registers against the top's +12.1 ps at SS, -16.7 ps at FF.
   slow taps: 265.9 265.6 268.8 268.4 265.9 265.6 268.8 268.4 269.8 ps, spread 4.2 ps; top registers' mean arrival 535.7 ps
   slow top registers' arrival from 513.3 to 559.5 ps
   slowest clock edge at a top register 32.3 ps
   slow insertion 593.5 ps, the later of the top's latest register and the engines' (pin plus 301 ps)

With the refitted rate the engines take one pad buffer behind their taps instead of three.
The slowest clock edge at a top register fell from 42.7 to 32.3 ps. The tree stage inserted
2,039 hold buffers (run 11: 3,839).

Global route
------------

No overflow (1,033,014 um). The slew repair at 35% inserted 1,344 buffers in 932 nets and
resized 170 cells in 777 s (at 20% in run 11: 531 buffers). The one-corner sessions chose
their own references and ended at hold +4.1 ps (FF) and +23.5 ps (SS), setup +51.9 ps::

   [INFO FLW-0968] Hold step at fast: port budgets of core_clk refer to u_out_arbiter/g_engine[5].g_entry[1].upper[124]$_DFF_P_/CLK.
   [INFO FLW-0968] Hold step at slow: port budgets of core_clk refer to u_out_arbiter/ack_register[11]$_DFF_P_/CLK.
   [INFO FLW-0950] ECO hold step at fast, after repair: fast setup 273.4 ps (TNS 0.0), hold 4.1 ps (TNS 0.0); 0 slew misses, worst slew slack 82.7 ps.
   [INFO FLW-0950] ECO hold step at slow, after repair: slow setup 51.9 ps (TNS 0.0), hold 23.5 ps (TNS 0.0); 0 slew misses, worst slew slack 60.6 ps.

Detailed route
--------------

934,363 um; one violation stayed through the last passes: an M3 spacing between net
u_out_arbiter/_08947_ and engine 7's obstruction at (501.3, 139.5) um.

Sign-off (hand-off database)
----------------------------

``SIGNOFF FAIL``. Passed: among others drc (0 violations), lvs, ir (1.68%), macros, setup
(+30.3 ps at SS) and, new against run 11, ``clocks`` (every register clock pin within 60 ps
at TT) and every input-port hold path.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - slack
     - hold -28.4 ps at FF on 634 endpoints, engine 2's result data into the arbiter's beat
       registers (u_engine_2/res_data[173] to g_engine[2].beat_data[173]); -1.4 ps at TT
       (shift, scan_in[71]) and -1.8 ps on s_axi_rdata[0]'s output hold (shift, FF)
   * - electrical
     - 17 pins over the 320 ps slew limit at SS (worst place16418/A, 364.5 ps; 10 of them
       the scan inputs' first buffers)
   * - routing
     - the M3 spacing above
   * - clocks
     - passes; the pending row from run 11 is now stale
   * - goals
     - aspect_ratio cannot be judged (pending, the limit's figures)

Flat scripts
------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run 12
     - Run 11
   * - flat timing
     - setup +30.4 ps; hold -43.7 ps at FF (761 endpoints), -3.2 ps at SS
     - +20.2; -11.0 at FF
   * - insertion (600 ps)
     - core_clk 594 ps at SS, 444 at FF: passes
     - 633 ps
   * - skew across the hierarchy (100 ps)
     - 88 ps at SS, 98 ps at FF; boundary paths 164 ps (SS) and 146 ps (FF)
     - 114 and 54; 97 and 101
   * - tap spread (15 ps)
     - 27.8 ps at SS, 27.0 ps at FF
     - 6.9 and 6.2
   * - hold buffers (under 10%)
     - top 3.20%, engine 7.27%
     - 4.96%, 7.27%
   * - SLVT, chains, utilization
     - pass (top 9.38% SLVT)
     - pass

What the misses come from
-------------------------

Three causes were read from this run's databases; each has a change in commits 9ff78ef and
11213c9, which run rsp_top 13 tries.

- The global route's estimate of the H-tree. The estimator scales a net's resistance by its
  non-default width (0.16 um on M6 and M7 against 0.032), which sign-off's extraction does
  not. On the global route at FF it clocked engine 2's pin at 150 ps and
  g_engine[2].beat_data[173] at 338 ps, against 213 and 468 ps extracted, so the hold
  sessions passed the 634 paths that sign-off failed. With the rule lifted for the estimate
  the same layout read 216 and 448 ps, and the path -5.6 ps.
- The H-tree's legs on M2. clk_split_east and clk_leg_east_1 were routed 115 and 112 um on
  M2, off their M6 guides (DEF of the hand-off database); the west legs stayed on M6. The
  east taps came 24 ps after the west ones, and the leg to the east strip's root took 88.1 ps
  at SS against 46.9 ps estimated. The global router had filled M6 along the central channel
  with signals, among them the new slew buffers' nets, so the legs at the rule's width and
  double spacing did not fit beside them.
- Long wires. All 17 slew misses are at the far end of 136 to 200 um wires: two-pin nets
  between repair buffers along the central channel, and the scan inputs' drops from the
  north edge to their first buffers in the channel. The global route read them at 180 to
  194 ps, under the 35% margin's 208 ps, and extraction at 330 to 365 ps.

Pictures
--------

.. image:: images/rsp_top_12_route.png

The routed top of run rsp_top 12 as handed off (make rsp_top-images-final).
