Verification
============

The design is verified by two self-checking testbenches, written from the specification
and the interface document, a Python reference model, two protocol models and the sign-off
command's own checks. Both testbenches take their expected descriptors from a
SystemVerilog reference of the reassembly rules (``tb/rsp_ref_pkg.sv``), which was written
apart from the Python model (``model/rsp_model.py``) and matched it on 52,000 segments. The
engine testbench also replays vectors that the Python model wrote
(``tests/cases/engine_vectors.hex``, made by ``scripts/make_engine_vectors.py``).

Engine testbench
----------------

``tb/rsp_engine_tb.sv`` drives the engine's three links directly and checks every result,
every response and the link protocols.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - directed
     - every status, the worked example of the interface document, wrap-around at 2^32,
       merges, recency order, range full
   * - vectors
     - the Python model's expectations for 460 operations over five connections
   * - spacing
     - two segments of one connection, and of two connections, issued 8, 9 and 10 cycles
       apart (the SRAM read and write collision)
   * - edges
     - commands and segments placed at exact issue cycles: setup at C7 of a segment, setup
       while the forwarding register holds the last result, a deferred write followed by
       a state read, state reads at C7
   * - config_load
     - setup, teardown, state and counter reads during full-rate traffic, with throughput
       and latency unchanged, and the discard of a queued segment whose connection is torn
       down and set up again
   * - rewrite
     - a state word with fewer ones written over an old one and read back
   * - backpressure
     - result credits returned late or held back
   * - reset
     - core reset in mid-traffic, a segment to a connection that was never set up in the
       first cycle after reset (status 5, counted)
   * - workload
     - one segment every 8 cycles, idle latency of 12 cycles to the first result beat
   * - counters
     - 131,373 window drops, with exact reads across the 16-bit carry of the counters
   * - random (two seeds)
     - long mixed traffic with commands

Top testbench
-------------

``tb/rsp_top_tb.sv`` drives the subsystem's ports, with an AXI4-Lite master timed to the
divided clock, and checks every descriptor per connection.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - all eight engines at one segment every 8 cycles each, with back-to-back segments of
       one connection, out-of-order arrivals, overlaps, duplicates and range-full drops.
       Prints ``segment_rate_msps`` and ``ack_latency_cycles`` (goals: at least 800, at
       most 20).
   * - trains
     - trains of eight segments per engine (``train_rate_msps``), and random indices
       (``random_rate_msps``, reported only)
   * - arbiter
     - eight results meeting at the arbiter in one cycle
   * - backpressure (two seeds)
     - both output ports stalled independently and for long stretches
   * - config_load (two seeds)
     - commands during the full-rate workload, the discard rule
   * - regs
     - the register map, reset values, byte strobes, SLVERR cases, reads of ``CMD_OP``
   * - core_reset
     - core reset alone with a command outstanding and outputs held not ready, accesses in
       the first cycle after it, exact ``seg_in_ready`` timing
   * - axi_reset
     - AXI reset alone with a command outstanding
   * - resets (two seeds)
     - both resets at their minimum length, alone and together, from a random start state,
       and asserted in each cycle of a command's transfer between the clocks

Protocol models
---------------

``make model`` runs two Murphi models with rumur, outside CI. ``formal/rsp_segments.m``
checks the reassembly rules on one connection with a 5-bit sequence space, three range
slots and lengths up to 3, against a map of received bytes. ``formal/rsp_pipeline.m``
checks the engine pipeline cycle by cycle with two connection indices: the SRAM port,
forwarding, the write buffer, commands, the kill and the discard marks, credits and
liveness. Neither found a counterexample. The segment model leaves out several connections,
offsets near the signed wrap and the SACK limit at five slots. The pipeline model reduces
the state of a connection to one counter, gives the top two of its eight credits, and
leaves out the top's own discard marks, counters, reset and descriptor contents. The
testbench cases of the edges run come from its planted faults.

Mutants
-------

The sign-off command's mutant check runs on every landing. The top's testbench catches
every mutant drawn. Two engine mutants survive, and neither can be caught within the
testbench's time budget or at all:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``rsp_engine_config.sv``, bit 10 of a counter's upper half stuck at 0
     - It shows only after 2^26 counted events, about 537 M cycles or 35 minutes of
       simulation.
   * - ``rsp_state_memory.sv``, ``f_hit`` stuck at 1 (a command of any index clears the
       forwarding register's live bit)
     - Not visible at the ports under the specified protocol: once a result's write has
       landed the forwarding register equals the SRAM, and the only reader that needs it
       before then checks the live bit in a cycle in which no command can issue.

Known weaknesses
----------------

- Counter wrap-around is never reached, and only counters 0 and 2 cross the 16-bit carry.
- Offsets within 65,535 of 2^31 are not exercised by random stimulus.
- The top testbench does not check round-robin fairness or the order between engines.
- For a segment sent between a command's request and its response, the engine testbench
  accepts every outcome that the interface allows, and only the edges run pins one.
- Both references and the engine testbench share one writer, so the hand-written values of
  the directed cases and of the model's tests are the independent checks.
