Blackcap-RSP specification
==========================

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor. It
is built in ASAP7 at 800 MHz as eight identical reassembly engines (``rsp_engine``,
instances ``u_engine_0`` to ``u_engine_7``), hardened as one partition, under a shared top
(``rsp_top``). What the ports and registers do is given in the interface document; this
one gives how the design does it, with its sizes, schedules, floorplan and clocking.

A connection index has 11 bits. Bits 2:0 select the engine and bits 10:3 are the engine's
local index, which is the SRAM address, so consecutive connection numbers spread over all
engines.

Engine
------

The engine is a pipeline with an initiation interval of 8 cycles. A segment goes through
the ingress queue, issue, the state and range memory, the range-insert unit and the
delivery and SACK generator, and its result waits in the output queue for the link to the
top. Configuration commands share the memory between segment issues.

Ports
~~~~~

Every port except ``clk`` and the scan ports is registered inside the engine next to its
pin, and the top registers the far end, so each crossing is one flop-to-flop path.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock. Synchronous reset from the top's synchronizer, active low.
   * - ``seg_valid``, ``seg_data[95:0]``, ``seg_discard``
     - in
     - One segment descriptor per pulse, sent only under a credit. ``seg_discard`` marks a
       segment that a setup or teardown has discarded while it waited in the top.
   * - ``seg_credit``
     - out
     - One-cycle pulse for every segment that leaves the ingress queue. The top holds 8
       credits after reset.
   * - ``cfg_req_valid``, ``cfg_req_op[2:0]``, ``cfg_req_index[7:0]``,
       ``cfg_req_select[2:0]``, ``cfg_req_data[55:0]``
     - in
     - One command per pulse, with the codes of ``CMD_OP``. ``cfg_req_data`` holds the
       window in bits 55:32 and ``rcv_nxt`` in bits 31:0. The top sends a command only when
       none is outstanding.
   * - ``cfg_rsp_valid``, ``cfg_rsp_found``, ``cfg_rsp_data[63:0]``
     - out
     - One-cycle pulse with the command's result, at most 32 cycles after the request.
       ``cfg_rsp_found`` tells that the connection was set up before the command ran.
   * - ``res_valid``, ``res_first``, ``res_data[207:0]``
     - out
     - A result in two beats on consecutive cycles, bits 207:0 first (``res_first`` high),
       then bits 415:208, sent only under a link credit.
   * - ``res_credit``
     - in
     - One-cycle pulse for every result entry that the top frees. The engine holds 2 link
       credits after reset.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Eight scan chains, stitched after synthesis. The RTL ties ``scan_out`` low.

A result is ``{ack[319:0], dlv[95:0]}`` with the descriptor layouts of the interface
document. The engine does not know its own number, so both ``conn`` fields carry the local
index in bits 10:3 and zero in bits 2:0, and the top fills in the engine number.

Sizing
~~~~~~

``RANGE_SLOTS`` (``rsp_pkg``) sets the number of range slots, and with it the number of
SRAMs. The specification plans 4 and accepts 3 to 5. The first full-size synthesis at 4
slots gave 19,892 cells per engine against an estimate of 27,000, so the design uses 5
slots, which gave 21,614 cells and comes nearest. Throughput does not depend on it. With 5
slots an engine holds six SRAMs, 48 in all, and the ACK descriptor still reports the four
most recent ranges.

.. list-table:: Engine size at synthesis
   :header-rows: 1

   * - RANGE_SLOTS
     - Cells
     - Flops
     - SRAMs per engine
   * - 4
     - 19,892
     - 3,908
     - 5
   * - 5
     - 21,614
     - 4,160
     - 6

Memories
~~~~~~~~

One 256x64 SRAM holds the connection state and one 256x64 SRAM each range slot, so an
engine has ``1 + RANGE_SLOTS`` macros (``fakeram_256x64``) behind the wrapper
``rsp_sram_256x64``. The macro drives unknown data after any cycle with ``ce_in`` low, so
the wrapper registers read data in the cycle after the read and holds it until the next
read.

.. list-table:: Memory words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - state
     - 31:0
     - ``rcv_nxt``
   * - state
     - 55:32
     - window in bytes
   * - state
     - 58:56
     - range count, 0 to ``RANGE_SLOTS``
   * - state
     - 63:59
     - zero
   * - range ``i``
     - 31:0, 63:32
     - left and right edge of the ``i``-th most recent range

Slots are kept in recency order, so range slot 0 is always the most recent range and the
SACK order is free. A word beyond the range count is never read as a range. Whether a
connection is set up is kept in flops, one bit per local index, because the SRAMs have no
reset and start at random. The core reset clears these bits.

Schedule
~~~~~~~~

Cycles are counted from a segment's issue in cycle C0.

.. list-table:: Segment schedule
   :header-rows: 1

   * - Cycle
     - Work
   * - C0
     - Issue register loaded. All SRAMs read at the local index. Set-up bit looked up.
   * - C1
     - SRAM access
   * - C2
     - Read data registered in the wrappers. Forwarding selects the newest state.
       Offsets from ``rcv_nxt`` of the segment and every range edge.
   * - C3 to C8
     - Range-insert unit and generator: classification, trim, touch flags, merge,
       compaction, new state and both descriptors
   * - C9
     - Result register. State and range words written (``R`` = 9), counters counted,
       result into the output queue
   * - C10
     - Write from the write buffer, where C9 met a read

A segment issues at most once every 8 cycles, only while the output queue has an entry
that no earlier operation has reserved, and never in a cycle in which a command issues.
Because ``R`` is 9, a segment can read a connection before the previous segment's result is
written. The SRAMs are single-port, so a read always wins, and a write that meets a read
waits one cycle in the write buffer.

The forwarding register ``F`` holds the last segment result that was formed: its index, its
state and range words, a live bit and a pending-write bit. It is loaded from the result
register at the end of C9 and is also the write buffer. An operation that reads the SRAMs
takes, at its C2, the result register if that holds a live result for its index, else
``F`` if ``F`` is live for its index, else the SRAM data. The words that it selected stay
stable until its C8: the wrappers hold read data until the next read, which comes no
earlier than seven cycles after issue, and ``F`` changes only when the next result is
formed. The range unit therefore selects the held range edges again where it needs them
instead of carrying them down the pipeline.

The newest result for an index is always the one forwarded, because a segment's result is
formed 9 cycles after its issue and every reading operation issues at least 7 cycles after
the last segment. The only segment result that an operation can miss in the SRAM is that
of the last segment, and it is found in the result register or in ``F``.

Commands
~~~~~~~~

A command waits in the command register and issues in the first cycle that is at least 7
cycles after the last segment issue, has no SRAM write due and no segment issuing. Cycle
C7 of the last segment is always such a cycle, so a command waits at most 8 cycles and
never takes a segment's slot or delays a segment.

.. list-table:: Commands in the engine
   :header-rows: 1

   * - Command
     - Memory
     - Effect
   * - ``setup``
     - writes the state word in its issue cycle
     - Sets the set-up bit. Kills the in-flight result of the last segment and ``F`` if they
       hold the same index, so that neither overwrites the new state. Marks every segment of
       that index in the engine's input register and ingress queue as discarded.
   * - ``teardown``
     - none
     - Clears the set-up bit, kills and marks as ``setup`` does.
   * - ``read_state``
     - reads all SRAMs in its issue cycle
     - Takes the forwarded words at its C2 and answers in C3.
   * - ``read_counter``
     - none
     - Samples the counter two cycles after issue and answers in C3.

A segment looks up its set-up bit and discard mark at issue. A discarded segment gets
status 6, and one whose bit is clear gets status 5. Neither changes the state.

Queues and credits
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entries
     - Sized from
   * - ingress queue
     - 8
     - a train of 8 back-to-back segments to one engine at full rate
   * - output queue
     - 2
     - the issue loop: an entry is reserved at issue and freed when the second beat
       leaves, about 12 cycles later, against one issue every 8 cycles
   * - top result buffer, per engine
     - 2
     - the link loop: the second beat arrives 2 cycles after the first, the entry may wait
       7 cycles for round-robin at full load and its credit takes 2 cycles back, about 12
       cycles against one result every 8

With one segment every 8 cycles for each engine the subsystem takes 800 M segments/s, one
per clock cycle. Full rate holds for any order of arrival in which each engine receives at
most 8 segments in any 64 consecutive ones. The dispatcher is in order, so a segment for an
engine without a credit holds up the segments behind it. Random indices at full load
overload single engines from time to time, and the rate then falls below one per cycle.

Range-insert unit
~~~~~~~~~~~~~~~~~

The unit works on offsets from ``rcv_nxt``. Every held edge lies in ``[0, 2^24)``, and so
does the trimmed segment once it has passed the window check, so after the 32-bit
subtractions of C2 the compares and the merge are 24 bits wide, with a flag for a start
offset of 2^24 or more. The touched set and the merged interval follow the rules of the interface document,
which need one pass only: held ranges never touch one another, so a range that touches the
merged interval touches the segment. Compaction moves the untouched ranges, in their old
order, behind the merged range (or to slot 0 when the front gap fills), and the new state
word and the absolute edges of the merged range are formed last.

.. list-table:: Range-insert stages
   :header-rows: 1

   * - Cycle
     - Work
   * - C2
     - ``so = seq - rcv_nxt`` and the offsets of every range edge
   * - C3
     - ``eo``, the no-new-bytes flag, ``a = max(so, 0)``, edges against ``a``
   * - C4
     - ``b = min(eo, wnd)``
   * - C5
     - edges against ``b``, window drop
   * - C6
     - ranges in use, touched set, covered flag, full slots, status, kept-range mask
   * - C7
     - new slot of each kept range, new count, merged offsets
   * - C8
     - absolute merged edges and new ``rcv_nxt``, slot words with the merged range in
       slot 0, both descriptors

Each stage bank loads once per segment on its own valid and holds until the next segment,
so later stages read earlier banks directly and only C2, C7 and C8 read the forwarded
words. Slot words at or beyond the new count are written as zero, and the SACK blocks
share their flops.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - dispatcher
     - ``rsp_dispatch``
     - Two-entry input skid buffer with ``seg_in_ready`` from a register, steering by
       ``conn[2:0]``, 8 credits per engine, launch register toward the engines, discard
       marks for setup and teardown
   * - output arbiter
     - ``rsp_out_arbiter``
     - Two-entry result buffer per engine that assembles the two beats, one round-robin
       arbiter per output port, output registers, link credits back to the engines
   * - register block
     - ``rsp_axil_regs``
     - AXI4-Lite slave in ``axi_clk``
   * - configuration bridge
     - ``rsp_cfg_bridge``
     - Commands from ``axi_clk`` to ``clk`` and responses back, timed as synchronous 2:1
       paths, with the reset rules of the interface document
   * - clock divider
     - ``rsp_clock_divider``
     - A clock gate enabled by the registered ``axi_phase``, opened by ``scan_en``
   * - reset synchronizers
     - ``rsp_reset_sync``
     - Two flops per domain. Resets are synchronous inside.

When the bridge passes a ``setup`` or ``teardown`` to an engine, the dispatcher marks the
segments of that connection in its skid buffer and launch register as discarded, and the
engine marks those in its input register and queue when the command issues. Together they
cover every segment that was accepted before the command and has not issued, wherever it
waits.

Each engine returns its results in order, and each output port takes an engine's entries
oldest first, so the descriptors of one connection leave in order. An entry is freed when
both of its descriptors have been loaded into the output registers.

Partition budgets
~~~~~~~~~~~~~~~~~

Every engine port is a flop-to-flop crossing with one register on each side, so a budget
only has to split 1,210 ps (the period less 40 ps of setup uncertainty) between the two
levels. At SS in LVT a flop's clock-to-output is about 49 ps, a BUFx4 stage about 35 ps
and the scan flop's setup 30 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the engine
     - Reason
   * - inputs, ``-max``
     - 400 ps
     - The top's flop beside the pin needs about 95 ps (clock-to-output, port buffer, under
       20 um of wire). The engine keeps 810 ps and needs about 120.
   * - outputs, ``-max``
     - 800 ps
     - The result bus crosses up to three engines and their channels (about 400 um of M6
       with four or five repeaters) to the east strip, about 280 ps with the top's setup.
       The engine keeps 410 ps and needs about 110.
   * - outputs, ``-min``
     - -25 ps
     - Hold margin for 5% OCV on about 500 ps of clock that the engine and the top do not
       share. The engine must hold its outputs 35 ps past its mean clock arrival (25 plus
       10 of hold uncertainty), against about 42 ps of clock-to-output and buffer at FF.
   * - inputs, ``-min``
     - 0 ps
     - The top's clock-to-output at FF (about 24 ps) is given no credit and serves as the
       same margin inbound.
   * - scan ports, shift mode
     - 4,000 ps each way
     - Scan ports reach top ports with no flop between, so each side gets 40% of 10 ns.

Budgets from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

Once the top is routed, we measure what it takes at every engine pin in flat timing and write
that into the engine's budget SDC (``constraints/rsp_engine.budget.sdc``). An input's figure is
its arrival at the engine pin after the engine's mean register clock. An output's figure is how
long before the next mean register clock the top needs it, less the 40 ps of setup uncertainty
(for ``-max``), or how long after that clock it must stay, less the 10 ps of hold uncertainty
(for ``-min``, as a negative delay). Each ``-max`` budget is the largest figure of its port
group over all eight engines at SS and FF, plus 5 ps for the leakage configuration, rounded up,
and each ``-min`` budget is the smallest, rounded down, less the 25 ps of hold margin of the
clock plan (Clocking). The leakage configuration is delivered with the same budgets. On
release 1.6 its scan chains' figures, whose paths run between the top's ports and the engine's
pins with no register between, rose by up to 2.8 ps (``scan_out[3]`` of ``u_engine_7`` at SS),
although no cell on that path changed threshold, so the rise comes from the clock arrivals to
which the figure and the top's port budgets refer; every ``-min`` figure kept at least 24.9 ps
to its budget. Unread bits of
``seg_data`` and ``scan_en``, which case analysis holds in both modes, give no figure.
``make acceptance-budgets`` writes the SDC and the table below, and ``make acceptance`` compares
the committed budgets with the flat timing of a run, pin by pin. The budget SDC is committed from
the final run. Until then the engine is signed off against the planned budgets above.

.. Port budget table, written by scripts/acceptance/port_budgets.py up to its end mark

The figures below come from the flat timing of run rsp_top 24 (commit bfe1d11) and are to be
generated again from the final run. "Left to the engine" is what a functional path keeps inside
the engine of the 1,250 ps period, less 40 ps of setup uncertainty, after the -max budget.

.. list-table:: Engine port budgets from flat timing (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - func -max
     - func -min
     - Left to the engine
     - shift -max
     - shift -min
   * - ``seg_valid``, ``seg_data[*]``, ``seg_discard``
     - in
     - 750
     - 23
     - 460
     - 750
     - 23
   * - ``seg_credit``
     - out
     - 562
     - -11
     - 648
     - 562
     - -11
   * - ``cfg_req_*``
     - in
     - 803
     - 41
     - 407
     - 803
     - 41
   * - ``cfg_rsp_*``
     - out
     - 839
     - 13
     - 371
     - 839
     - 13
   * - ``res_credit``
     - in
     - 488
     - 9
     - 722
     - 488
     - 9
   * - ``res_valid``, ``res_first``, ``res_data[*]``
     - out
     - 643
     - -36
     - 567
     - 643
     - -36
   * - ``rst_n``
     - in
     - 708
     - 97
     - 502
     - 708
     - 97
   * - ``scan_in[*]``
     - in
     - 868
     - -18
     - 342
     - 2,741
     - -19
   * - ``scan_out[*]``
     - out
     - 804
     - 40
     - 406
     - 2,681
     - 41

.. End of the port budget table

.. Engine budget slack table, written by scripts/acceptance/engine_budgets.py up to its end mark

Generated by scripts/acceptance/engine_budgets.py from the engine of commit bfe1d11
(build/signoff/rsp_engine/layout/final.v with its extracted parasitics), timed alone in OpenSTA
against the budget SDC above, which replaces the planned port delays in each mode. Each figure
is the worst slack (ps) of the paths through the group's ports, at the corner named, with the
other corner's figure in parentheses where that is worse. In func and shift mode scan_en is held
by case analysis, so it has no figure. In func and shift mode seg_data[48:50], seg_data[59:63],
seg_data[88:95] are not read inside the engine, so they have no figure. The result link group
misses hold at FF (-4.9 ps in func mode and -4.9 ps in shift mode). The scan chains in group
misses hold at FF (-1.1 ps in func mode and -2.1 ps in shift mode).

.. list-table:: Engine slack against its port budgets (ps)
   :header-rows: 1

   * - Ports
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ``seg_valid``, ``seg_data[*]``, ``seg_discard``
     - 213.7
     - 38.6
     - 8963.7
     - 38.6
   * - ``seg_credit``
     - 478.1
     - 55.5
     - 9228.1
     - 55.5
   * - ``cfg_req_*``
     - 169.2
     - 57.2
     - 8919.2
     - 57.2
   * - ``cfg_rsp_*``
     - 197.9
     - 46.5
     - 8947.9
     - 46.5
   * - ``res_credit``
     - 513.8
     - 29.0
     - 9263.8
     - 29.0
   * - ``res_valid``, ``res_first``, ``res_data[*]``
     - 378.6
     - -4.9
     - 9128.6
     - -4.9
   * - ``rst_n``
     - 242.0
     - 119.1
     - 8992.0
     - 119.1
   * - ``scan_in[*]``
     - 138.8
     - -1.1
     - 7015.8
     - -2.1
   * - ``scan_out[*]``
     - 245.3
     - 75.6
     - 7118.3
     - 76.6

.. End of the engine budget slack table

Two groups miss hold against their budgets, and both misses lie within the 25 ps of hold margin
in the budgets' ``-min`` values. The result link leaves the engine from registers on the gated
result branch, ahead of the mean register clock, and ``res_data[46]`` reaches its pin 41 ps after
that clock at FF, while the budget of -36 ps asks for 46 ps (36 plus 10 ps of hold uncertainty):
the top's figure at ``res_first`` of ``u_engine_2`` is -10.6 ps, below the plan's 0 ps, since the
output arbiter's register that takes it is clocked late against the engine. The scan inputs
miss by 1.1 and 2.1 ps: ``scan_in[7]`` and ``scan_in[4]`` of ``u_engine_6`` arrive 6.7 ps after
the engine's mean register clock at FF, against the plan's 25 ps. Flat timing of release 1.6
(run rsp_top 24, ``make acceptance``) reads the engine-to-top hold at FF no lower than +19.5 ps
(``u_engine_2``) and the top-to-engine hold no lower than +29.8 ps (``u_engine_6``), with the
5% derate on every clock branch that the margin stands in for, so the flat result stands for the
block. Hold buffers on the top's side of the seven pins whose figures are below the plan would
bring these ``-min`` budgets back to the plan's, against which the engine is signed off; a
trial of that on release 1.6's routed top did not route (Known misses in the integration
notes). An integrator who closes the engine against the budget SDC alone will
see these four misses, and should judge them by flat timing or take the margin out of the two
``-min`` figures.

Latency
-------

A segment is counted from the cycle in which ``seg_in_valid`` and ``seg_in_ready`` are both
high to the first cycle in which its ACK descriptor is valid at ``ack_out_valid``. The limit
without contention is 20 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - skid buffer
     - 1
   * - launch register (engine pin)
     - 1
   * - engine input register (queue bypassed when empty)
     - 1
   * - issue register (C0) and SRAM read, read data registered (C2)
     - 3
   * - range-insert unit and generator (C3 to C8), result register (C9)
     - 7
   * - first beat on the result pins
     - 1
   * - second beat
     - 1
   * - far-end register of the second beat in the top, result buffer
     - 2
   * - output register
     - 1
   * - total
     - 18

Floorplan
---------

Engine
~~~~~~

The engine starts at 54% utilization, counting standard cells and macros over the core. With
RANGE_SLOTS at 5 the first full-size synthesis gave 21,614 cells (2,880 um2) and six macros of
16.72 x 42 um (4,213 um2), which call for a core of 13,135 um2. The outline is fixed at RTL
freeze.

The six SRAMs stand as one block at the west core edge, in three columns of two, so that
the engine can be square. Each macro has its 139 signal pins on its left side on M4, spread
over its whole height, and obstructs M1 to M4 over its whole area. The lower macro of each
column stands R0 or MY and the upper one is mirrored about x (MX or R180), so the upper
macro's nets leave the block to the north and the lower one's to the south. Columns 0 and 1
face one shared pin gap of 10 um (column 0 mirrored about y). Column 2 stands back to back
with column 1 and faces the logic to the east, across a 6 um soft blockage. The block is
centred on the core's height, which leaves rows of full width (15.2 um) above and below it.

At either end of the shared gap 278 nets leave on M3 and M5 (about 42 tracks per um beside
the supply straps), as many as each gap of the earlier single row carried, which needs
7.5 um. The hold buffers of the SRAM inputs (about five for each of 74 inputs) stand in the
gap too. At the earlier row's 8.6 um the south end of the gap overflowed in the block's
first global route (19 overflows, run rsp_engine 09), so the gap is 10 um. A row of six
would be 126 um wide and make the top about 2.4:1.

The rows above the block carry the escapes of its upper macros east to the logic. In the
first global route they also held the ingress queue, drawn there by segment pins west of
the clock, and overflowed where they meet the logic. Every north port therefore sits east
of the clock pin.

.. list-table:: Engine outline
   :header-rows: 1

   * - Item
     - um
   * - SRAM block
     - 60.16 x 84.02 (three macros of 16.72 and one gap of 10, two macros of 42 up)
   * - core
     - 114.48 x 114.48 (54.1% utilization at synthesis)
   * - die
     - 115.56 x 115.56 (a margin of 0.54), 13,354 um2 against the outline's 13,400

The pipeline runs from the ingress pins on the east half of the north edge to the result
pins along the whole east edge, and ``clk`` enters at the centre of the north edge, above
the east end of the SRAM block. The engine
routes on M1 to M5 and its power pins are on M5.

Top
~~~

The engines stand in two rows of four. Row 1 is mirrored about the x axis, so every
engine's north edge, with its clock, segment and configuration pins, faces the central
channel.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - um
   * - width
     - west strip 20, four engines of 115.56, three channels of 10, east strip 40
     - 552.258
   * - height
     - north margin 10, two engines of 115.56, central channel 11.976, south margin 12
     - 265.14

The outline follows from the engine's LEF and these widths, rounded up to whole sites and
rows. It is 2.08:1 and 146,426 um2, against the specification's 1.8 to 2.2 and 150,000 um2,
and every plain channel is at most 12 um. The central channel is set half an M4 track under
12 um because the engine placement puts the mirrored row's pins on track, which can move
that row up to one track north. The central channel carries the segment,
configuration and response buses of all eight engines between the west strip and the
engines' north edges, on M2 to M5 in the channel and on M6 and M7 over the engines. The east
strip holds about 8,700 flops. (An earlier outline, with an engine of 127.2 x 104.8 um in
one row of six SRAMs, a central channel of 18 um and 2.4:1, is kept in runs rsp_top 03 to 09.)

The west strip holds the dispatcher, the register block, the reset synchronizers, the
divider and the clock trunk. The east strip holds the output arbiter with its 16 result
entries (about 6,700 flops) and the output registers. Channels hold only buffers (clock,
repeaters, hold). The stock tap insertion skips rows under 14 um beside macros, so the
floorplan script places taps in the channels. Segments enter on the west edge, delivery and
ACK descriptors leave on the east edge, the AXI4-Lite pins sit at the west end of the south
edge, and ``clk`` sits at the south-west corner with the resets and ``axi_phase`` beside it.
Scan ports are on the north edge.

An input port's buffer that timing-driven placement puts more than 20 um from its pin is
moved halfway between the pin and its loads. The scan inputs' loads are the engines' scan
pins in the central channel, about 136 um below the north edge, and with the buffer beside
its loads the port alone drove a wire that ran 125 um down a plain channel on M3. That wire
read 341 to 351 ps of slew at SS after extraction against a 320 ps limit, while the flow's
estimate read 182 to 188 ps, and no repair can split a wire that a port drives (run
rsp_top 13). Halfway, each of the two wires is about 68 um.

The scan inputs' buffers are placed at their pins instead, in the strip between the north
row of engines and the die's edge. Halfway put them eight to a vertical channel at
y = 196 um, and the tree stage's global route then took the H-tree's root and trunk out of
the central channel onto M7 and M6 over engines 4 and 5 (runs rsp_top 14 and 15: 129 um of
M7 on ``clk_root`` against 34 um in run 13, flat insertion 624 ps against 582 ps). At the
pin, the port drives only a short wire, and the buffer drives the rest, which placement's
repair sizes and can buffer.

The top routes signals up to M7, and only M6 and M7 over the engines. The result buses of
columns 0 to 2 cross the engines east of them on M6, three links of 211 bits, about 630,
over column 3. The busiest M6 crossing is over column 0, where the segment, configuration
and response buses of the three engines east of it pass (762 to 1,016 nets), against about
1,535 M6 tracks per row once the via stacks under the M8 straps are taken out (1,670 with
release 1.3's pairs; counted from the pitch). Full-width
results would add about 630 to the crossing over column 3.

The global router halves M6 over any macro obstruction on M5, as room for wide vias that
the top never makes over an engine, which left it about half of those tracks (run
rsp_top 05). The top's flow therefore reads a routing view of the engine whose M5
obstruction covers only a 0.54 um band along the north edge, where every M5 signal pin
lies, and closes the rest of M5 over each engine with a routing blockage before the power
grid is built. The grid's M5 straps then stop at the engines' edges, and its via stacks
still land on the engines' supply straps. Run rsp_top 10 made the blockage after the grid,
and there the top's M5 straps ran into every engine over its own M5 signal wires, which the
top's drc flagged and which shorted where they overlapped. The router widens any obstruction band past one of its cells, so bands
along the other edges, as the view had up to run rsp_top 09, still halved M6 in a line of
cells inside each engine's side edges, where that run's clock nets overflowed on M6. With
the north band alone the trunk, the H-tree and the upper levels of the tree builder's trees
route on M6 and M7, as planned (run rsp_top 10). The engine's delivered abstract keeps its
whole-area M5 obstruction.

Clocking
--------

``core_clk`` (1.25 ns) enters at ``clk`` in the south-west corner. ``axi_clk`` (2.5 ns) is
the output of the divider's clock gate, which passes every other core pulse, so its edges
coincide with core edges and the paths between the two clocks are timed as synchronous.
In shift mode ``shift_clk`` (10 ns) runs on the same port and ``scan_en`` opens every clock
gate.

A scripted trunk runs north in the west strip to the central channel and east along it to
the H-tree root at the centre of the engine array. The H-tree branches twice horizontally
to the column centres and once vertically to the two engines of each column, whose clock
pins face the central channel. Each engine's tap buffer stands 1.5 um from its clock pin.
The top's own tap is a ninth leg with the same buffer stages and wire length as an engine
leg, folded back so that it ends at the centre of the central channel. It drives two equal
legs along the channel to a root buffer at the centre of each strip, and the tree builder
builds the trees below those roots and below every clock gate, with at most 18 registers
on a leaf. The east strip's result entries are tall and narrow, and leaves of 30 spanned up
to 120 um there, which slowed the clock edge at their far registers past 60 ps (run
rsp_top 10). A gated branch whose registers lie scattered still gets leaves that span the
strip (one of the ack gate's leaves reached 137 um in run rsp_top 11), so every leaf whose
registers span more than 60 um (half perimeter) gets a second buffer of its own kind at the
centre of its far half, on the same parent net, and the halves are split again while they
still span more. The registers keep their depth in the tree. The buffer that the tree
builder puts at the root of each tree is taken out again, since the strip root or the gate
already drives that net. The clock gates are ICGx4 cells, and every clock cell of the top (trunk, H-tree, taps,
tree buffers and gates) is at the super-low threshold (SLVT), whose smaller delay shortens
insertion and shrinks the share of it that OCV takes. The registers that
no gate serves hang on one buffer per strip, which stands in for a gate's delay. The east
strip's result-entry gates drive about 200 registers each and come out a level deeper
than the rest, so pad buffers go ahead of the earlier gates. A pad adds 20 to 30 ps,
depending on what it drives, so the pads go in a round at a time, and a pad stays only
where the branch's measured arrival at SS comes nearer the latest branch. The arbiter's
beat gates get no pads. Their registers capture the engines' result registers, which sit
about 234 ps behind the engine's clock pin at SS, 24 ps ahead of the engine's mean
register, and without pads the beat registers arrive 2 to 10 ps ahead of the top's mean.
In run rsp_top 12 one pad made engine 2's and 3's beat registers 17 ps later than the
latest branch, and engine 2's result paths into them set the boundary skew (128 ps flat in
run rsp_top 13). Every engine's clock pin then gets the same number of pad buffers behind
its tap until the engines' registers reach the top's mean arrival. The padding rests on the tree stage's estimate of the top's clock wires,
0.020 kohm and 0.15 fF per um of Steiner length for the tree builder's nets on M6 and M7,
fitted to run rsp_top 11's routed and extracted top (the earlier rate, fitted to clock nets
on M2 to M5, read the top's registers 32 ps late at SS, and the engines got two pad buffers
too many). The trunk,
the H-tree and the legs have a non-default rule of double spacing and wide wires (0.12 um
on M4 and M5, 0.16 um on M6 and M7, widths that the technology's width table allows), and
their buffers are not resized by the flow. Global routing keeps half of M6 over the central
channel free of signals, so that the detailed router can lay the horizontal legs at the
rule's width and spacing along their M6 guides; where M6 was full it took two east legs onto
M2 (run rsp_top 12). The sign-off extraction gives the wide wires no lower resistance than
default ones, so the global route's estimate, which would, reads the H-tree without its rule.

Inside the engine the tree builder builds the register tree from ``clk`` with BUFx12 cells
at SLVT. The SRAMs stay off it while it is built, since it would give them a macro tree of
their own, clocked well ahead of the registers. Their clock pins meet in two places (the
shared pin gap and the SRAM block's east side), 30 to 50 um from the nearest leaf buffer,
so each SRAM gets a buffer beside its clock pin and each of the two groups one driver at
its centre. The driver hangs on the net above the nearest leaf buffer, or higher up that
branch, whichever clocks the group nearest 10 ps ahead of the registers' mean at SS, since
the SRAMs' inputs need 50 ps of hold. Leaves are looked for through buffers and inverters
only, so that net is never behind a clock gate. In run rsp_engine 09 all six SRAM buffers hung on one
branch net, routed over 180 um, and the far ones saw the edge about 70 ps late at FF. Pad buffers (BUFx4) between ``clk`` and the
tree's root then bring the registers' mean arrival at SS to within half a pad of 280 ps,
the top tree's own latency, so that the engines' registers line up with the top's.

The tree builder runs before the H-tree exists, on the top's registers alone with the
engines taken off the clock net. The H-tree then goes in between the clk pin and the two
strip roots. This keeps the tree builder from buffering the trunk again, and lets it trace
and balance the gated branches.

The budgets below are the plan's, set against the stage delays that the top's tree stage
measured in run rsp_top 10 (variant r10d, with the H-tree on M6 and M7; placement
parasitics with the flow's clock wire figures, so estimates) and against the routed and
extracted top of the same run where the project's scripts measure them.

.. list-table:: Clock budgets and run rsp_top 10, SS
   :header-rows: 1

   * - Item
     - Budget (ps)
     - Tree stage (ps)
     - Extracted (ps)
   * - pin to every tap
     - 280
     - 266 to 270
     - 
   * - spread of the nine tap arrivals, SS and FF
     - 15
     - 4.2 (SS), 5.5 (FF)
     - 8.4 (SS), 7.5 (FF)
   * - top's tap to any flop or SRAM (legs, strip trees and gates)
     - 300
     - 274 to 325
     - 
   * - engine tap to clock pin (two BUFx4 pads)
     - 
     - 48
     - 
   * - engine clock pin to any flop or SRAM (run rsp_engine 09, routed)
     - within 40 of the top's
     - 225 to 300
     - 
   * - insertion, pin to any flop or SRAM
     - 600 (700 behind the divider)
     - 638
     - 623 (489 behind the divider)
   * - skew across the hierarchy
     - 100
     - 51 among the top's registers
     - 106 (SS), 69 (FF); boundary paths 119 and 115

The trunk and the H-tree were wire-limited on M4: in variant r10b each 150 um trunk stage
took about 56 ps, of which about 40 ps was the wire, and pin to tap came to 301 to 308 ps.
On M6 and M7 (r10d) the same tree reaches its taps at 266 to 270 ps. Insertion is still
about 25 ps over its limit: its latest sinks are SRAMs of engine 0, behind the engine's
widest internal spread (225 to 300 ps from its clock pin).

The top's legs and strip trees are mostly wire and the engines' trees mostly cells, so the
two scale differently from SS to FF (0.76 against 0.62 of their SS delay). The padding
between them therefore minimizes the larger of the two corners' differences: in run
rsp_top 10 (r10d) two pads behind each engine tap left the engines' registers 19.1 ps after
the top's at SS and 24.1 ps before them at FF.

Engine-to-top paths diverge at the H-tree root, so 5% OCV on about 500 ps of uncommon clock
costs roughly 25 ps of hold at FF. The partition budgets leave that margin.

Skew across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~

A path between an engine register and a top register counts the difference of the two
registers' clock arrivals, the uncertainty, and the derates on the parts of the two clock
paths that they do not share. The paths part at the H-tree root, about 150 ps after the clk pin
at SS, so the reconvergence credit is only about 21 ps and the derates on the remaining 360 to
440 ps of each path take 48 to 55 ps more. A setup path across the boundary therefore starts at
88 to 95 ps of its 100 ps before its registers differ at all (72 to 78 ps at FF), and a hold path
at -58 to -65 ps (-42 to -48 ps at FF). In other words, a top register that captures from an
engine register may be clocked at most 5 ps ahead of it at SS and at most 35 ps behind it, and
22 and 52 ps at FF; a top register that launches into the engine has the same window the other
way round. The figures come from the flat timing of release 1.3 (run rsp_top 18) and are the
rooms ``RSP_BOUNDARY_ROOM_SLOW`` and ``RSP_BOUNDARY_ROOM_FAST`` of the top's configuration.

The engine's own registers do not line up with its mean. Its result data flops sit 230 ps
behind its clock pin at SS on a gated branch, and the output queue's control flops
(``res_first``, ``res_valid``), the issue unit's credit flop and the configuration response
flops 261 to 268 ps behind it on the ungated tree. The engine's view lists the earliest and
latest of these arrivals for every port, at SS and at FF (``rsp_engine_SS_clocks.txt`` and
``rsp_engine_FF_clocks.txt`` beside the Liberty views), so the top can place its own register
for each crossing.

The top's tree stage gives every top register on a boundary path a window of arrivals at each
corner, from the arrival at the engine's clock pin, the engine's figures for the port and the
rooms above (``flow/rsp_top/boundary_pads.tcl``). A register less than 8 ps inside its window
at either corner, and early in it, gets pad buffers at its clock pin, shared by the registers of
its group on the same leaf, a round at a time, and a pad stays only where the group's least
margin grows. The clock cells above such registers then take another threshold of the same
size where that brings them deeper into their windows: the leaf buffers, the cell above them,
and the top's own branch of the H-tree below its tap (legs, strip roots and their pads). An
SLVT clock buffer taken to RVT adds about 14 ps at SS and 5 ps at FF, which suits the
crossings, since the engines' trees are mostly cells and the top's mostly wire: the engines'
registers run later than the top's at SS and earlier at FF. No swap may take the top's latest
register past 590 ps at SS or put a pin over its slew limit.

The tree stage works on its wire estimate, which missed the routed tree by 14 ps (release 1.3)
and 28 ps (run rsp_top 21's first build) at the top's registers, and by 9 to 13 ps between
the engines' taps. The threshold swaps therefore run again on the global route's parasitics,
before the stage's hold repair, and once more in the closing ECO on the routed top's extracted
parasitics with every wire kept (``flow/rsp_top/boundary_trim.tcl``). There a swap must also
keep the registers' hold above 5 ps and their setup above 10 ps, or where they stood, since
nothing repairs hold after it.

Power grid
----------

M8 and M9 carry power over the whole top and reach the engines' M5 straps through via
stacks. The static IR limit of 3% per rail holds at SS and is shared as 2.0% for the top (from
the bumps to the engine pins) and 1.0% inside the engine, with 2.5 mW for each SRAM macro.
Sign-off judges the drop at SS. On release 1.6 (run rsp_top 24) it reads 1.32% on VDD
(8.3 mV) and 1.38% on VSS (8.7 mV) in the top, and 0.27% on VDD and 0.18% on VSS in the engine
(1.07%, 1.11%, 0.25% and 0.17% at TT, which judges nothing). Release 1.3's top, with one M8
pair where the groups below stand, read 2.07% on VSS at SS and missed its share (run rsp_top
23).

On the top, M9 straps of 1.6 um stand every 21.6 um and carry the block's supply pins. M8
straps of 0.8 um, 0.8 um apart, run across in groups of four (VDD, VSS, VDD, VSS) at a pitch
of one sixth of the distance between the middles of the two engine rows (21.256 um, computed
by the grid script from the placed engines), so that one group crosses the middle of every
engine, where the top's drop analysis draws each engine's current from its M5 pins: each
engine pin meets a stack of its net 0.8 um and another 2.4 um from its middle. The top's own
M5 straps (0.12 um every 5.4 um) stop 0.27 um short of the engines and so reach every rail of
the rows beside them. M6 and M7 carry no power straps, only the via
stacks from M5 to M8.

Scan
----

Every flop is a scan flop (ASAP7 SDFH, which has only QN, so chains invert), and every
clock gate has a test enable driven by ``scan_en``. Each engine has 8 chains of at most
800 flops (700 planned), stitched by location after global placement. The top has 16
chains of its own (64 to 79), and every chain reaches a top port. In shift mode
``scan_en`` is 1 and ``shift_clk`` runs at 10 ns.

In shift mode ``shift_clk`` reaches the flops behind the divider's gate (``axi_clk``) and
those on ``core_clk`` through different parts of the tree, so a shift path from one to the
other would rest on hold repair alone. The top's chains therefore never cross between the
two. The stitching traces each flop's clock back through buffers and clock gates to the
``clk`` port or to the divider's gate, where ``axi_clk`` is defined, and gives each branch
chains of its own, in proportion to its flops and at least one. The other clock gates count
as ``core_clk``, because the tree builder builds the trees below them as leaves of the core
tree and balances them with it.

.. list-table:: Top chains by clock branch (this stitching tried on the global placement of run rsp_top 09)
   :header-rows: 1

   * - Chains
     - Branch
     - Flops
     - Contents
   * - 64
     - ``axi_clk``
     - 189
     - register block, AXI half of the configuration bridge, AXI reset synchronizer
   * - 65 to 79
     - ``core_clk``
     - 610 or 611 each
     - dispatcher, core half of the bridge, divider's phase register, core reset synchronizer
       and release delay, output arbiter

Within a branch the flops of each clock gate stay together, in the order of the gates' mean
x, so that a chain passes from one gate's registers to another's only where the gate
changes. The result-entry gates of the east strip arrive up to 51 ps apart at SS, and
stitched by location alone their neighbouring flops made the shift paths the top's worst
hold misses (run rsp_top 10: 6,892 endpoints under 0 before repair, 854 with the gates kept
together).

Chain 65 still runs from the west strip into the east strip, whose trees part at the top's
tap. A branch too small for a chain of its own would need a lockup latch (DLLx1, on the
launching branch) where its chain crosses, and the chain check fails on a top chain that
changes branch without one. The top holds no lockup latch.

RTL freeze
----------

The RTL of both levels is frozen from commit ca3bd7d on, with ``RANGE_SLOTS`` at 5. The
outlines were first fixed there at 127.224 x 104.76 um (engine) and 598.914 x 249.75 um
(top). That top was 2.4:1, outside the specification's 1.8 to 2.2, so the outlines were
drawn again without an RTL change: 115.56 x 115.56 um for the engine and 552.258 x 265.14 um
for the top (Floorplan). The first full pass (the engine's route, the top's clock trial and
global route) called for no RTL change. From here an RTL change needs a reason from a report, a review or a failing test,
named in its commit.
