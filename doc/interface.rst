Blackcap-RSP interface
======================

Blackcap-RSP takes one segment descriptor per cycle from the parser and returns, for every
segment, one delivery descriptor and one ACK descriptor. Software sets up and tears down
connections over an AXI4-Lite slave. This document gives what is seen at the ports and in
the registers, in enough detail to verify the block from it. The internal design is in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). In shift mode it carries the 100 MHz scan shift clock.
   * - ``rst_n``
     - in
     - Core reset, active low. It is synchronized inside, so it may change at any time.
   * - ``axi_aresetn``
     - in
     - AXI reset, active low, synchronized inside to ``axi_clk``.
   * - ``axi_phase``
     - in
     - High in the core cycle that starts an ``axi_clk`` period. Synchronous to ``clk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - in, out
     - Scan chains. Chains 0 to 63 run through the engines (eight per engine, engine ``e``
       owning chains ``8e`` to ``8e+7``), chains 64 to 79 through the top's own logic.

The AXI clock ``axi_clk`` is made inside by a clock gate that passes every other ``clk``
pulse, with ``axi_phase`` registered once as its enable. Its rising edges are the ``clk``
edges that start a cycle with ``axi_phase`` high. The master must toggle ``axi_phase`` in
every cycle (high, low, high, ...) so that it matches its own 400 MHz clock. The AXI4-Lite
ports are timed against ``axi_clk``. The divider has no reset of its own and runs through
both resets.

Segment input
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``seg_in_valid``
     - in
     - A descriptor is offered. The parser may change or withdraw a descriptor that has not
       been accepted.
   * - ``seg_in_ready``
     - out
     - Driven from a register. A descriptor is accepted in every cycle with both high.
   * - ``seg_in_data[95:0]``
     - in
     - Segment descriptor.

.. list-table:: Segment descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``seq``
     - Sequence number of the first payload byte
   * - 47:32
     - ``length``
     - Payload length in bytes, 0 to 65,535
   * - 58:48
     - ``conn``
     - Connection index. Bits 50:48 (``conn[2:0]``) select the engine.
   * - 63:59
     - reserved
     - Ignored
   * - 87:64
     - ``tag``
     - Parser's handle for the payload buffer, returned in the delivery descriptor
   * - 95:88
     - reserved
     - Ignored

Delivery and ACK outputs
------------------------

Both output ports use valid and ready. Each has its own ready and drains on its own, and a
descriptor is transferred in every cycle in which valid and ready are both high. Valid
stays high, with the data unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dlv_out_valid``, ``dlv_out_ready``, ``dlv_out_data[95:0]``
     - out, in, out
     - Delivery descriptors
   * - ``ack_out_valid``, ``ack_out_ready``, ``ack_out_data[319:0]``
     - out, in, out
     - ACK descriptors

.. list-table:: Delivery descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``start``
     - Expected sequence number before the segment (zero for status 5 and 6)
   * - 55:32
     - ``length``
     - Bytes that became in order through this segment, held bytes included
       (zero unless status is 0)
   * - 66:56
     - ``conn``
     - Connection index
   * - 69:67
     - ``status``
     - Outcome, in the table below
   * - 71:70
     - reserved
     - Zero
   * - 95:72
     - ``tag``
     - The segment's tag

.. list-table:: Delivery status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``in_order``
     - The segment filled the front gap. ``length`` bytes from ``start`` are in order.
   * - 1
     - ``held``
     - New out-of-order bytes were kept as a range.
   * - 2
     - ``duplicate``
     - The segment carried no new byte (old, already held, or of length zero).
   * - 3
     - ``drop_range_full``
     - The segment would have opened a range beyond ``RANGE_SLOTS``. Nothing changed.
   * - 4
     - ``drop_window``
     - The segment starts at or beyond the right edge of the window. Nothing changed.
   * - 5
     - ``drop_not_set_up``
     - The connection is not set up.
   * - 6
     - ``drop_discarded``
     - The segment was accepted before a setup or teardown of its connection took
       effect, and was discarded by it.

.. list-table:: ACK descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - block 0
     - Most recent SACK block. Bits 31:0 are its left edge, 63:32 its right edge.
   * - 127:64
     - block 1
     - Next most recent
   * - 191:128
     - block 2
     -
   * - 255:192
     - block 3
     -
   * - 287:256
     - ``ack``
     - Cumulative ACK, the expected sequence number after the segment
   * - 303:288
     - ``window``
     - Receive window in units of 256 bytes (window bits 23:8)
   * - 314:304
     - ``conn``
     - Connection index
   * - 317:315
     - ``sack_count``
     - Number of valid blocks, 0 to 4. Blocks from ``sack_count`` upwards are zero.
   * - 318
     - ``no_connection``
     - Set for status 5 and 6. All fields but ``conn`` are then zero.
   * - 319
     - reserved
     - Zero

Every segment gives exactly one descriptor on each port. The descriptors of one connection
leave both ports in the order in which its segments were accepted. Order between
connections is free, and so is the order between the two ports.

Reassembly rules
----------------

A connection holds its expected sequence number ``rcv_nxt``, a window ``wnd`` of 0 to
2^24-1 bytes, and up to ``RANGE_SLOTS`` held ranges. A held range is a half-open interval
``[left, right)`` of sequence numbers. All sequence arithmetic is modulo 2^32, and a
position is taken as its offset from ``rcv_nxt``, read as a signed 32-bit number. Held
ranges always lie inside ``(rcv_nxt, rcv_nxt + wnd]``, never overlap and never touch. They
are kept in recency order, the most recently created or extended range first.

A segment ``[seq, seq + length)`` has the start offset ``so = seq - rcv_nxt`` and the end
offset ``eo = seq + length - rcv_nxt``, each taken modulo 2^32 and read as signed. A
segment that starts just below 2^31 past ``rcv_nxt`` can therefore end at a negative
offset, and it counts as old. It is handled as follows, in this order:

#. If the segment was discarded, the status is 6. Otherwise, if the connection is not set
   up, it is 5.
#. If ``length`` is zero or ``eo <= 0``, the status is 2 and nothing changes.
#. The segment is trimmed to ``a = max(so, 0)`` and ``b = min(eo, wnd)``. If ``b <= a``,
   the status is 4 and nothing changes.
#. The touched ranges are those held ranges with ``left <= b`` and ``right >= a``
   (overlapping or adjacent). The merged interval ``M`` runs from the least of ``a`` and
   their left edges to the greatest of ``b`` and their right edges.
#. If ``a`` is zero, the front gap is filled. The touched ranges are removed, ``rcv_nxt``
   moves to the right end of ``M``, the status is 0, and the delivery descriptor gives
   ``start`` as the old ``rcv_nxt`` and ``length`` as the distance moved.
#. Otherwise, if no range is touched and all ``RANGE_SLOTS`` slots are in use, the status
   is 3 and nothing changes.
#. Otherwise the touched ranges are removed and ``M`` is inserted as the most recent range.
   The status is 2 if one range already covered ``[a, b)``, else 1. A covered duplicate
   therefore still moves its range to the front of the recency order.

Ranges that were not touched keep their order. The ACK descriptor gives the new
``rcv_nxt``, the window, and the first ``min(count, 4)`` ranges in recency order, so with
``RANGE_SLOTS`` of 5 the oldest range is held but not reported.

Example, with ``rcv_nxt`` 1000, ``wnd`` 65,536 and no ranges: a segment at 1200 of length
100 is held as ``[1200, 1300)`` (status 1, SACK 1200 to 1300). A segment at 1000 of length
200 then fills the gap and touches it, so ``rcv_nxt`` moves to 1300 and the delivery
descriptor gives start 1000 and length 300 (status 0, no SACK block).

AXI4-Lite register block
------------------------

The slave has 32-bit data and an 8-bit byte address (``s_axi_awaddr[7:0]``,
``s_axi_araddr[7:0]``), with ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``. It
takes one access at a time and answers it before it accepts the next. A read and a write
offered together are taken in turn. A write is accepted on the edge of its AW and W
handshakes, which the slave takes together, and answered when ``s_axi_bvalid`` rises. Every
access other than a ``CMD_OP`` write of a code from 1 to 4 with ``wstrb[0]`` set is answered
on the ``axi_clk`` edge that accepts it.

An access whose address bits 1:0 are not zero gets SLVERR and changes nothing. Other
unmapped addresses read as zero and ignore writes, with OKAY. Writes take effect byte by
byte under ``s_axi_wstrb``. Bits outside the fields of RW registers read as zero and ignore
writes. Writes to RO registers are ignored, with OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5253_5001
   * - 0x04
     - ``PARAMS``
     - RO
     - 7:0 engines (8), 15:8 ``RANGE_SLOTS``
   * - 0x10
     - ``CMD_CONN``
     - RW
     - 10:0 connection index. For ``read_counter``, bits 2:0 select the engine.
   * - 0x14
     - ``CMD_SEQ``
     - RW
     - 31:0 initial ``rcv_nxt`` for ``setup``
   * - 0x18
     - ``CMD_WINDOW``
     - RW
     - 23:0 window in bytes for ``setup``
   * - 0x1C
     - ``CMD_SELECT``
     - RW
     - 2:0 word for ``read_state`` or counter for ``read_counter``
   * - 0x20
     - ``CMD_OP``
     - WO
     - 2:0 command. A write with ``wstrb[0]`` set starts it (reads give zero).
   * - 0x24
     - ``CMD_STATUS``
     - RO
     - 0 the connection (``CMD_CONN``) was set up before the last command ran, 1 the last
       command was cut by a core reset, 2 the core is in reset now
   * - 0x28
     - ``RESULT_LO``
     - RO
     - 31:0 of the last command's 64-bit result
   * - 0x2C
     - ``RESULT_HI``
     - RO
     - 63:32 of the last command's result

.. list-table:: Commands
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 1
     - ``setup``
     - Sets up the connection with ``rcv_nxt`` from ``CMD_SEQ``, the window from
       ``CMD_WINDOW`` and no ranges. A set-up connection is set up again.
   * - 2
     - ``teardown``
     - Tears the connection down. Without effect on one that is not set up.
   * - 3
     - ``read_state``
     - Word 0 gives bits 31:0 ``rcv_nxt``, 55:32 window, 58:56 range count, and other bits
       read as zero. Word ``1 + i`` gives range ``i`` in recency order (31:0 left, 63:32
       right). A word beyond the count, a select beyond ``RANGE_SLOTS``, or a connection
       that is not set up reads as zero.
   * - 4
     - ``read_counter``
     - Counter ``CMD_SELECT`` of engine ``CMD_CONN[2:0]``: 0 segments (every status, 5 and 6
       included), 1 range-full drops (status 3), 2 window drops (status 4), 3 not-set-up
       drops (status 5 and 6), 4 duplicates (status 2). Counters are 32 bits wide, in
       ``RESULT_LO``, and other bits read as zero. They wrap and are cleared by the core
       reset. Selects 5 to 7 read as zero.

The write to ``CMD_OP`` is answered when the command has run, within 64 ``clk`` cycles.
The response is OKAY, or SLVERR for a code of 0 or 5 to 7 (no command runs), for a command
written while the core counts as in reset (Resets), and for a command that was outstanding
when the core reset asserted. A ``CMD_OP`` write with ``wstrb[0]`` clear gets OKAY and
starts nothing. ``RESULT_LO``, ``RESULT_HI`` and ``CMD_STATUS`` bit 0 are updated, and bit 1
is cleared, when a command that ran is answered OKAY. The result is zero after ``setup`` and
``teardown``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two segments of one connection in flight
     - Each engine handles its segments one at a time in acceptance order, and each segment
       sees the state that the one before it left, however close they arrive.
   * - Segment and ``read_state`` on one connection
     - The read gives the state after every segment of that connection whose ACK descriptor
       left before the ``CMD_OP`` write was accepted, and before every segment accepted
       after its response. For a segment between the two, the order is free.
   * - Segment and ``setup`` or ``teardown`` on one connection
     - A segment accepted before the ``CMD_OP`` write, whose ACK descriptor has not left by
       then, is either handled before the command or discarded (status 6). A segment
       accepted after the response sees the new state. A segment between the two is
       handled before the command, discarded, or handled after it.
   * - Counter read while it counts
     - Counters count a segment when its result is formed. A read includes every segment
       whose descriptors left before the ``CMD_OP`` write and none accepted after its
       response. For a segment between the two, the order is free.
   * - Both output ports
     - Independent. Holding one not ready stalls the other only when the result buffers
       fill, after at most two results for each engine, and one more for the engine whose
       descriptor waits in the held port's output register.
   * - Several engines with results at once
     - Each output port serves the engines round-robin. Order between engines is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
     - What the other domain sees
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every segment and result in flight, all connections (every connection reads as not
       set up afterwards), the counters, the credit and result buffers
     - The connection state in the SRAMs (unreachable until the next ``setup``), the AXI
       registers
     - An outstanding command ends with SLVERR and sets ``CMD_STATUS`` bit 1. Commands
       written while the core counts as in reset (below) get SLVERR. Other registers stay
       accessible.
   * - ``axi_aresetn`` alone
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)
     - The AXI registers and any access in progress, whose response is not given
     - Connections, segments in flight, counters
     - A command already passed to an engine runs to completion and its result is
       dropped. After the reset the slave accepts no access until no command is
       outstanding, at most 64 ``clk`` cycles after ``axi_aresetn`` rises.

Both resets pass two synchronizer flops, so they act on the third edge of their clock
after the pin falls. From then on ``seg_in_ready``, ``dlv_out_valid`` and ``ack_out_valid``
are low, and ``seg_in_ready`` rises again on the sixth ``clk`` edge after ``rst_n`` rises.
A segment accepted in the cycles before the reset acted is lost like any other in flight.
From the third ``axi_clk`` edge after ``axi_aresetn`` falls, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A
descriptor offered when ``seg_in_ready`` first rises is accepted and handled, and so is an
AXI access offered when the slave first accepts again. The two resets may overlap in any
way.

The core counts as in reset for ``CMD_STATUS`` bit 2 until ``seg_in_ready`` can rise, and
for SLVERR until the last ``axi_clk`` edge before that. A ``CMD_OP`` write accepted on that
edge runs.
