Run rsp_top 16: scan-input buffers at their pins
================================================

Runs rsp_top 14 and 15 (release 1.0) left flat insertion at 624 ps at SS against 600 ps:
the global route took the H-tree's root and two trunk stages on long M7 detours, and the
stage's own global route on run 14's tree stage took that detour with the scan inputs'
port buffers halfway to their loads, eight to a vertical channel at y = 196 um, and not
with them back beside their loads. This run built the top from synthesis to hand-off
(variant r16, 8 threads, commit 3962ccd) with one change: the scan inputs' buffers are
placed at their pins, in the strip between the north row of engines and the die's edge
(flow/rsp_top/port_buffers.tcl, ``RSP_TOP_PORT_BUFFER_AT_PIN``). The other input buffers
farther than 20 um from their pins still go halfway to their loads.

Commands
--------

::

   for stage in place cts grt route final eco; do make rsp_top-$stage RSP_TOP_VARIANT=r16; done
   make rsp_top-images-final RSP_TOP_VARIANT=r16
   signoff run signoff/rsp_top.toml -D handoff=r16_eco --out build/signoff/rsp_top_r16
   # the flat scripts on build/signoff/rsp_top_r16 with run rsp_engine 10's engine

Stage times: synthesis to placement 509 s, tree stage 177 s, global route with its three
hold sessions 1,872 s, detailed route 1,512 s (0 violations), final 225 s, hand-off 206 s;
sign-off 1,554 s.

What the change did
-------------------

Placement moved 115 input port buffers (``FLW-0995``): 73 halfway to their loads and 42 of
the scan inputs' to their pins; the other 38 scan inputs' buffers were already within
20 um of their pins.

The global route needed 20 extra iterations to clear overflow (run 14: 12, run 13: 6) and
ended with none. A probe ran the stage's own global route on this run's tree stage with
its repair skipped (variant p16, ``do-5_1_grt SKIP_INCREMENTAL_REPAIR=1``): ``clk_root``'s
guides stayed between y = 127 and 148 um, along the central channel, with 66 um of M7
(run 14: up to y = 189 um, 166 um of M7).

Metal of the H-tree's root and trunk in the routed DEF (um):

.. list-table::
   :header-rows: 1

   * - Net
     - Run 13 (M6 / M7)
     - Run 14
     - Run 16
   * - ``clk_root``
     - 251.3 / 33.7
     - 251.3 / 129.8
     - 251.2 / 45.4
   * - ``clk_trunk_1``
     - 130.5 / 25.3
     - 135.7 / 98.6
     - 130.5 / 9.3
   * - ``clk_trunk_2``
     - 131.2 / 13.8
     - 131.2 / 88.8
     - 131.0 / 13.2

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.0)
     - Run 16
   * - sign-off verdict
     - goals open (aspect-ratio goal, ``limit:`` row)
     - ``SIGNOFF OPEN rsp_top (not signed off): 29 passed; open: goals``, the same goal
   * - sign-off setup, func SS
     - +68.6 ps
     - +61.4 ps
   * - sign-off hold, func and shift FF
     - +3.5 and +1.8 ps
     - +1.5 and +1.5 ps
   * - flat insertion, core_clk SS / FF
     - 624 / 444 ps
     - 571 / 403 ps
   * - flat skew: spread SS / FF; boundary SS / FF
     - 88 / 56; 75 / 79 ps (run again with the session's corrected hold skew)
     - 69 / 64; 70 / 79 ps
   * - tap spread SS / FF
     - 14.9 / 11.6 ps
     - 13.2 / 13.4 ps
   * - flat setup / hold
     - +33.5 / +3.4 ps
     - +33.5 / -9.8 ps (a miss)
   * - hold buffers, top
     - 3.21%
     - 3.47%
   * - cell area (sign-off)
     - 6,192.9 um2
     - 6,138.3 um2

Insertion is back under the limit, by 29 ps, and the skew and tap figures pass.

Flat hold missed: -8.2 ps in func mode and -9.8 ps in shift mode at FF, on 7 and 9
endpoints. A flat session at FF listed them (``--extra`` listing every hold path under
12 ps): ``axi_phase`` into ``u_clock_divider.phase_q`` at -8.2 ps, and the top's own scan
inputs ``scan_in[64]`` to ``[79]`` into their first flops at -5.0 to -0.2 ps. Sign-off of
the top alone read the ``axi_phase`` path at +2.5 ps. Those inputs' budgets refer to the
register nearest core_clk's mean arrival (shift_clk's in shift mode). With the engines as
abstracts, the flow and sign-off of the top take that mean over the top's registers
(``u_out_arbiter/g_engine[4].g_entry[1].upper[133]``); flat timing takes it over both
levels, and chose ``u_engine_0/u_state_memory/set_up[178]``, which the input's launch
follows about 10 ps earlier at FF. Release 1.0 passed with the same gap because its margins
on those paths happened to be larger (``scan_in[64]`` at +8.2 ps).

The fix, in commit 1c449a5: both hold sessions at FF repair the segment, scan and
``axi_phase`` inputs 15 ps early (``RSP_TOP_CORE_PORT_HOLD_MARGIN``); they have over 200 ps
of setup slack at SS, and the ready inputs, which are tight on setup, keep their budgets. A
probe of the func FF session on this run's global route (variant p16b) found hold at
-6.8 ps against the new margin and changed 114 cells. The next build of the top carries it.

.. image:: images/rsp_top_16_route.png
