Design review
=============

The architecture plan was reviewed against the statement of work by reading, with concrete
cases worked through it. A second set of cases was found later by reading the plan and the
requirements. Each fault below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are testbench runs
(``rsp_top_tb`` and ``rsp_engine_tb``, by their ``+test`` name), the protocol models in
``formal/`` or flow runs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With one result buffer per engine, the result credit comes back about 16 cycles
       after issue, so an engine takes one segment every 16 cycles (400 M segments/s).
     - high
     - Two-entry output queue in the engine, so the issue loop stays local, and a two-entry
       buffer per engine in the top under a link credit. Depths derived in the
       specification (Queues and credits).
     - ``rsp_top_tb`` workload (figure ``bench_segment_rate_msps``, at least 800) and
       arbiter (eight results meet at the arbiter in one cycle)
   * - With ``R`` = 8, a segment's write meets the next segment's read in every pair at
       full load, and with ``R`` = 9 when two segments issue exactly 9 cycles apart. The
       single-port macro then returns the old word or loses the update.
     - high
     - ``R`` = 9, a read always wins, and the write waits one cycle in the forwarding
       register, which forwarding covers.
     - ``formal/rsp_pipeline.m``, ``rsp_engine_tb`` spacing (one connection and two
       connections, 8, 9 and 10 cycles apart)
   * - A configuration command that takes a segment slot delays every later segment of its
       engine by 8 cycles for good, and four commands fill the ingress queue.
     - medium
     - Commands use SRAM cycles between segment issues, need no result credit and are
       ordered with segments by issue cycle.
     - ``rsp_top_tb`` config_load, ``rsp_engine_tb`` config_load, ``formal/rsp_pipeline.m``
   * - A divider without reset is unknown in a four-state run. Reset by the core reset it
       either stops ``axi_clk`` (so an AXI reset alone never reaches its synchronizer) or
       runs it at full rate, and a core reset can shift its phase.
     - high
     - The divider is a clock gate enabled by the registered ``axi_phase`` input. It needs
       no reset and runs through both resets.
     - Four-state reset simulation of the top's netlist (``make xcheck``), ``rsp_top_tb``
       resets and axi_reset
   * - With outputs held not ready, a command waits without bound, a core reset leaves the
       master waiting for its response, and after an AXI reset the old response answers a
       new read.
     - high
     - Commands answer in bounded time. A command outstanding at core reset gets SLVERR,
       and after an AXI reset the slave waits until no command is outstanding.
     - ``rsp_top_tb`` core_reset, axi_reset and resets
   * - The SRAMs start at random, so a segment to a connection that was never set up is
       taken as valid about half the time after reset.
     - high
     - One set-up bit per connection in flops, cleared by the core reset.
     - ``rsp_engine_tb`` reset, ``rsp_top_tb`` core_reset (status 5, counted)
   * - A clock tap for the top at the root arrives about 120 ps before the engine taps, and
       the top's tree needs about 300 ps, not 200.
     - high
     - The top's tap is a ninth leg matched to the engine legs. Budgets of 280 ps to a tap,
       300 ps below the top's tap, engine trees padded to within 40 ps.
     - Clock trial on the placed top, run rsp_top 02 (tap spread 7.1 ps at SS and 3.4 ps at
       FF). On the ECO'd top of run rsp_top 08 the flat clock scripts read a tap spread of
       9.7 ps at SS and 12.0 ps at FF, within the 15 ps, but insertion of 867 ps at SS and
       267 ps of skew on boundary paths; on run rsp_top 09, with the later tree changes, a
       tap spread of 32.8 ps at SS, insertion of 857 ps and 277 ps of boundary skew at FF,
       so this stays open
   * - The kit's SRAM model ORs a write into the old word, so the project's own simulations
       go wrong after any rewrite.
     - medium
     - The project's own model of ``fakeram_256x64`` overwrites, and is named as the
       macro's model.
     - ``rsp_engine_tb`` rewrite (a state word with fewer ones written and read back)
   * - One reading took the output budgets from the clock pin, which leaves negative slack
       behind about 580 ps of insertion.
     - none
     - No change. Budgets count from the mean clock arrival at the port registers.
     - Sign-off ``sdc`` and ``clocks`` checks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A segment waits in the ingress queue behind stalled outputs while its connection is
       torn down and set up again for a new TCP connection. It then issues against the new
       state and its old bytes are delivered.
     - high
     - A setup or teardown discards every segment of its connection that was accepted
       before it and has not issued: the dispatcher marks those in its skid buffer and
       launch register, the engine those in its input register and queue. They leave with
       status 6.
     - ``rsp_engine_tb`` config_load, ``rsp_top_tb`` config_load
   * - Trains of eight segments to one engine, then eight to the next, meet an in-order
       dispatcher with four credits per engine and reach about 213 M segments/s, while a
       test that rotates over the engines still measures 800.
     - high
     - Eight ingress entries and credits per engine, sized from a train of eight. The
       specification states the arrival pattern for which full rate holds.
     - ``rsp_top_tb`` trains (figure ``train_rate_msps``, random indices reported as
       ``random_rate_msps``)
   * - I/O budgets with no clock reference cannot be met from the clock pin, and
       ``axi_phase`` has no budget, so it can be taken one core cycle early.
     - medium
     - Budgets count from the mean clock arrival at the port registers, which the
       integration notes state as a requirement on the neighbours' clock. ``axi_phase`` has
       its own input budget against ``core_clk``.
     - Sign-off ``sdc``, ``clocks`` and ``slack`` checks on the top (on the ECO'd top of
       run rsp_top 08, ``sdc`` passes, ``clocks`` fails on nine leaf clock pins at TT and
       ``slack`` on the rerouted result paths and the register block's scan paths; on run
       rsp_top 09, whose sign-off left ``sdc`` out, ``clocks`` fails on 59 pins and
       ``slack`` on the same paths and the engines' result paths)
   * - A state read in a free SRAM cycle shortly after a segment issue misses that
       segment's result, and a setup there is overwritten by the segment's later write.
     - high
     - A command issues no earlier than 7 cycles after the last segment, when that
       segment's result can be forwarded. A setup writes at once and kills the in-flight
       result of its index, so the older write never lands.
     - ``formal/rsp_pipeline.m``, ``rsp_engine_tb`` config_load

Square engine and clock plan
----------------------------

The square engine, the new top outline and the clock plan (SLVT clock cells, a buffer for
each group of SRAM clock pins, root padding in the engine) were reviewed from the
specification and the statement of work alone, with the kit's Liberty and LEF for the
numbers. The reviewer's estimates use the platform's wire figures, so the figures below are
estimates until the runs named give measured ones.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The SRAM clock buffer is fed from the net above the nearest leaf buffer. If that leaf
       sat below a clock gate, four SRAMs would be clocked only while the gate is open.
     - high
     - None needed in the script as written: it looks for leaves through buffers and
       inverters only, so a gated branch is never a candidate, and the net it takes is
       driven by a tree buffer. The specification now says so.
     - The engine's tree-stage log names the feeding nets (``clknet_3_0_0_clk_regs`` and
       ``clknet_3_2_0_clk_regs``, both ungated, run rsp_engine 09). No separate check.
   * - One BUFx12 drives four SRAM clock pins (about 100 fF) up to 42 um along the gap. The
       reviewer's estimate puts those SRAMs 37 to 55 ps after their registers at SS.
     - medium
     - Measured at the engine's tree stage: one buffer for the group came 75 ps late at SS.
       Each SRAM now has a buffer of its own, hung on the level of its branch that brings it
       nearest the registers' mean.
     - Run rsp_engine 09: gap SRAMs +4.8 ps, east SRAMs +0.7 ps at SS (``FLW-0986``)
   * - The Clock budgets table adds to 620 ps (280 + 300 + 40), over the 600 ps insertion
       limit, before the tap buffer.
     - medium
     - The budget table now stands beside the measured stage delays of run rsp_top 10's tree
       stage (Clocking). Insertion is still over 600 ps.
     - Run rsp_top 10: 623 ps flat at SS (scripts/signoff/clock_insertion.py), a listed miss
   * - Boundary hold at FF needs about 66 to 70 ps (OCV on the uncommon clock below the
       H-tree root, tap spread, half a pad, SS-to-FF drift, uncertainty, flop hold), and
       the port budgets give the outbound side about 52 and the inbound side 25 to 35 ps.
     - medium
     - The engine's port budgets are derived from the flat timing of the final layout and
       written as the engine's budget SDC, with the FF hold margin on each boundary.
     - Acceptance record of boundary slack at SS and FF (open)
   * - The engine is padded to 280 ps before the top's tree exists. If the top's tree comes
       out shorter, every engine lands late and the top cannot take delay out of it.
     - medium
     - The top's tree stage pads either side (behind the engine taps, or between the top's
       tap and its legs) until the means agree at SS, so late engines are met by padding the
       top. The engine's target is kept at 280 until run rsp_top 10 measures the top's tree.
     - Run rsp_top 10, tree stage (``htree.rpt``): two pads behind each engine tap, engines
       +19.1 ps at SS and -24.1 ps at FF against the top; boundary hold at FF met by
       the top's sign-off after routing, and missed by up to 11.4 ps in flat timing (run
       rsp_top 10's acceptance record)
   * - The segment and configuration inputs are launched in the west strip, up to 490 um
       from a column 3 engine's pins, so a budget that assumes a top register beside each
       engine pin fails the port-budget check, though flat slack holds.
     - medium
     - The engine's input budgets are taken from the flat timing of the final layout, not
       from a register beside the pin.
     - Engine budget SDC and its check against flat slack (open)
   * - The M8 pair pitch in the specification (20.464 um) is the old outline's.
     - low
     - The grid script computes it from the placed engines (21.256 um on the new outline);
       the text now says so.
     - Run rsp_top 10, ``FLW-0931`` in the grid log; sign-off ``ir``
   * - The engines' origins land off the routing grid, so a mirrored row's pins can be off
       track.
     - low
     - ``place_macro`` puts each engine on track. It moved the mirrored row 0.024 um north,
       which made the central channel 12.024 um, so the channel is set to 11.976 um and
       lands there.
     - Run rsp_top 10, ``FLW-0904`` in the macro placement log; scripts/check_floorplan.py
   * - The gap rows get no well taps if the stock tap step skips rows under 14 um.
     - low
     - None needed: the engine's tap script keeps every row segment and taps both ends.
     - Sign-off ``taps`` at the engine
   * - The busiest M6 crossing is over column 0 (the segment, configuration and response
       buses of the three engines east of it, 762 to 1,016 nets), not over column 3.
     - low
     - Text corrected. About 1,535 M6 tracks remain per engine row (1,670 before the
       grid's M8 straps went in groups of four).
     - Run rsp_top 10, global route congestion
   * - The top's two strip legs differ by 10 um, since the strips are 20 and 40 um wide.
     - low
     - Stated. The difference is about 1 ps.
     - Run rsp_top 10, tree stage

Faults found by the runs of the square outline
----------------------------------------------

These came out of runs rsp_engine 10 and rsp_top 11, not out of a review, and each changed
the plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The routing view obstructs only the engines' north bands on M5, and the blockage over
       the rest was made after the grid, so the top's M5 straps crossed every engine over its
       own M5 wires (drc markers, and shorts where they overlapped).
     - high
     - The grid script makes the M5 blockage first; the straps stop at the engines and the
       via stacks still land on the engines' supply straps.
     - Run rsp_top 11's floorplan: no top M5 inside an engine, 3,440 via stacks onto the
       supply straps; sign-off drc (open until a top built on the final view passes it)
   * - All six SRAM clock buffers of an engine share one branch net, routed over 180 um, so
       the SRAMs are clocked about 44 ps after the registers at SS and hold repair at their
       inputs grows past 4,000 buffers.
     - high
     - Each SRAM group gets a driver at its centre, fed to clock the group 10 ps ahead of
       the registers' mean (the SRAMs' inputs need 50 ps of hold).
     - Run rsp_engine 10: hold +3.4 ps after the ECO, 3,613 hold buffers (7.3%), whole
       sign-off passes
   * - The engine's abstract bloats each obstruction to the routed shapes nearest the edges,
       so the view moves with every route of the engine and a top routed against one view
       shorts to the next engine.
     - high
     - The abstract obstructs the whole outline on every layer.
     - Run rsp_top 11 (shorts at the engines' edges on the first build); the top's sign-off
       routing and lvs on a build against the new view
   * - Input ports' delays count from the register nearest the top's mean clock arrival, so
       a first register behind extra padding (the divider's phase register, 67 ps later at
       FF) misses hold from its port.
     - medium
     - The flow's constraints kept the reference register that the tree stage chose for both
       corners at once, while sign-off picks the one nearest the mean at each corner. The
       one-corner hold sessions at global route now read the functional constraints again on
       their own corner's arrivals.
     - Run rsp_top 11's sign-off slack (84 paths at FF); run rsp_top 12's sign-off: no
       input-port hold miss
   * - The tree stage's clock wire rate was fitted to clock nets on M2 to M5 and kept after
       they moved to M6 and M7, so it read the top's registers about 30 ps late and the
       engines were padded two pad buffers too many (insertion 633 ps, skew 114 ps).
     - medium
     - The rate is fitted again to a routed and extracted top (0.020 kohm and 0.15 fF per
       um).
     - Run rsp_top 12: one pad per engine, flat insertion 594 ps and spread 88 ps at SS
   * - The tree builder's leaves on a gated branch with scattered registers span the strip
       (137 um), and the far registers' clock edge breaks 60 ps at TT.
     - medium
     - Leaves over 60 um are split at the tree stage, each half on a buffer of the leaf's
       kind at the same depth.
     - Run rsp_top 12: 59 leaves split, sign-off clocks passes
   * - The global route's parasitic estimate scales the H-tree's resistance by its wide rule,
       which the sign-off extraction does not, so the repair at global route sees the top's
       clock up to 130 ps early at FF and passes hold paths that sign-off fails.
     - high
     - The rule is lifted while the estimate runs (flow/rsp_top/fastroute.tcl), and hold is
       repaired there to 8 ps. A margin of 25 ps found 12,742 endpoints under it and was
       stopped.
     - Probe on run rsp_top 12's global route (engine pin 216 against 213 ps extracted);
       run rsp_top 13
   * - The detailed router takes the H-tree's legs off their M6 guides onto M2 where the global
       router has filled M6 along the central channel, and the taps and the strip roots come
       late by 24 to 40 ps.
     - high
     - M6 over the central channel is kept half free of signals at global route.
     - Run rsp_top 12 (DEF: 115 and 112 um of M2 on two east legs; tap spread 27.8 ps);
       run rsp_top 13
   * - Long wires (136 to 200 um) meet the slew limit on the global route's estimate and
       miss it by up to 45 ps after extraction.
     - medium
     - The global route's slew repair works to a 35% margin. A limit of 120 um on wire
       length in that repair had not finished after 38 minutes and was stopped.
     - Run rsp_top 12 (17 pins over); run rsp_top 13 (13 pins over, every one a scan
       input's port wire, next row)
   * - An input port's buffer lands beside its loads, so the port alone drives the wire
       from its pin. The scan inputs' wires ran 125 um on M3 down a plain channel, read 182
       to 188 ps of slew on the flow's estimate and 341 to 351 ps after extraction, and no
       repair can split a wire that a port drives.
     - medium
     - A port buffer more than 20 um from its pin is moved halfway between the pin and its
       loads after global placement, and a scan input's buffer to its pin, out of the
       H-tree's channels (flow/rsp_top/port_buffers.tcl).
     - Probe on run rsp_top 12's placement (69 ps at the buffer's input, 92 ps at the
       engine's scan pin, on the placement estimate); run rsp_top 14: no scan input over the
       limit, but the buffers stood eight to a vertical channel, and the H-tree's root took
       a detour over engines 4 and 5 in the global route (flat insertion 624 ps, tap spread
       15.1 ps). The stage's own global route on run 14's tree stage takes that detour with
       the buffers there and runs along the central channel with them back beside their
       loads. Run rsp_top 16, scan buffers at their pins: no scan input over the slew limit
       at sign-off, 45 um of M7 on ``clk_root`` (run 14: 130 um), flat insertion 571 ps
   * - The flow repairs hold on the functional constraints only, so the shift-mode port
       budgets, which refer to ``shift_clk``'s mean over every register, are never repaired.
       With ``scan_en`` held at 1 the flow's timer also drops the hold checks at the scan
       flops' D pins, which sign-off's timer keeps.
     - low
     - A third one-corner hold session at global route reads the shift-mode constraints at
       FF with ``scan_en`` left free, and the AXI inputs 15 ps earlier than their budgets
       (flow/rsp_top/hold_corner.tcl).
     - Run rsp_top 13 (-1.1 ps at FF on ``s_axi_wdata[11]``; with ``scan_en`` at 1 the
       session found no path to that register, with it free +3.7 ps); probe on run 13's
       global route (69 endpoints, 47 buffers)
   * - Branch pads went in by the nominal pad delay, rounded, and a pad adds 20 to 30 ps,
       so a branch 13 ps early came out 17 ps late. Engine 2's and 3's beat registers, which
       capture the engines' result registers, were padded so, and set the boundary skew.
     - medium
     - Pads go in a round at a time and stay only where the measured arrival comes nearer.
       The beat gates get no pads (flow/rsp_top/post_cts.tcl).
     - Tree-stage trial on run rsp_top 12's placement (beat registers 2 to 10 ps ahead of
       the top's mean at SS, against 20 ps behind); run rsp_top 14: boundary skew 123 ps
       (SS) and 116 ps (FF), now on engine 6, where the 5% derating over about 740 ps of
       uncommon clock path alone parts launch and capture by about 37 ps. Open
   * - The input ports' budgets refer to the register nearest the clock's mean arrival. The
       flow and sign-off of the top take that mean over the top's registers, with the
       engines as abstracts; flat timing takes it over both levels and chooses an engine
       register, which an input's launch follows about 10 ps earlier at FF. The flow's hold
       repair of those inputs therefore falls short in flat timing.
     - medium
     - Both hold sessions at FF at global route repair the segment, scan and ``axi_phase``
       inputs 15 ps early; the ready inputs, tight on setup, keep their budgets
       (flow/rsp_top/hold_corner.tcl).
     - Run rsp_top 16: flat hold -8.2 ps (func FF) and -9.8 ps (shift FF) from
       ``axi_phase``, which sign-off of the top read at +2.5 ps, and -5.0 to -0.2 ps on the
       top's own scan inputs; probe of the func FF session on its global route (114 cells).
       Run rsp_top 17 (release 1.1): ``axi_phase`` passes flat; ``scan_in[65]`` and
       ``scan_in[64]`` still read -4.0 and -1.4 ps, as the global route's estimate read the
       wire from the pin's buffer to the first flop 21 ps slower than extraction (73.3
       against 52.3 ps at FF on ``scan_in[65]``). Run rsp_top 18: the ECO stage's
       threshold step (flow/rsp_top/threshold_eco.tcl) reads the inputs on the routed top's
       extracted parasitics with the same margins and takes their paths' cells to a slower
       threshold, every wire as routed; flat hold +0.8 ps (shift FF) and +1.6 ps (func FF)
       on ``scan_in[65]``. Closed, with a thin margin: that path has nothing left to swap
   * - The boundary skew of the flat scripts was OpenSTA's ``clk_skew``, which on a hold
       path subtracts the reconvergence credit that the hold check itself adds back to the
       capture clock. On engine 6's result path of release 1.0 it read -125.6 ps where the
       check's own clocks differ by -74.6 ps (uncertainty included), so with the clocks
       parting at the H-tree's root the figure could not come under 100 ps at any balance.
     - medium
     - The flat session writes each path's skew as the clock's share of its slack: on hold
       paths the launch clock's early arrival less the check's required time before the
       hold time; on setup paths ``clk_skew``, which already equals it. ``clk_skew`` stays
       in the figures and the log (scripts/signoff/flat_session.tcl, clock_skew.py).
     - A probe session on the engine's routed view (hold path at SS: launch 215.5 ps,
       capture 266.3 ps, 10 ps uncertainty, 16.9 ps credit; ``clk_skew`` -77.6 ps, the
       check's own -43.8 ps); the flat sessions of release 1.0 run again: boundary 74.6 ps
       (SS) and 79.2 ps (FF); tests/test_signoff_scripts.py
   * - A file that a stage writes itself and that a flow default names (synthesis's
       clock_period.txt) counted as a new input at the next make, which redid the stage and
       removed every later stage's results.
     - high
     - Such a file is no input of its own stage (scripts/stage_inputs.py).
     - tests/test_stage_inputs.py (five cases failed before the fix); make -n of the engine's
       synthesis on a fresh build folder reads up to date after the fix
