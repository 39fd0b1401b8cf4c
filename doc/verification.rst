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

The sign-off command runs this bench on the engine's ports only, so a few places that need a
look inside the engine are covered by a probe run instead. ``tb/probe/run_probe.sh`` builds
the same testbench with Verilator on the RTL, binds ``tb/probe/rsp_engine_probe.sv`` into it
and runs the twelve runs above and one more, ``preset``. It takes about 4 minutes, almost all
of it the build. CI runs it on every landing beside the sign-off checks
(``scripts/ci.sh``) and fails when any of its runs fails, while the sign-off command never
runs it. The probe adds:

- A check on the forwarding register ``F``, bound into ``rsp_state_memory`` and judged in
  every cycle of every run. Its live bit may fall only in reset or after a setup or teardown
  of ``F``'s own index, such a command always clears it, and no setup or teardown issues in
  the C9 of a result.
- A preset of all five counters, used by the ``preset`` run with the engine idle. Both halves
  of every counter are written just below a carry of the upper half (0x03FF_FFF8,
  0x0400_FFF8, 0xFFFE_FFF8 and 0xFFFF_FFF8). The run then sends twelve segments of each
  counted kind and reads every counter over the configuration port, so each start value is
  counted across its carry, and the last one across the wrap to zero.

The ``preset`` run fails with ``no counter preset is bound`` when the probe is missing, so
the sign-off bench does not list it. On the RTL of commit a580805 all 13 runs of the probe
run pass. The Mutants section below gives what it does on the two surviving mutants.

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
     - eight results meeting at the arbiter in one cycle, then 3,000 cycles of full load on all
       eight engines with both output ports throttled (delivery ready every other cycle and
       ACK every third, then the reverse). Prints ``arbiter_worst_wait_grants`` (limit 7).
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

Two checks of the output arbiter run in every run. Each engine's descriptors must leave each
port in the order in which the engine's segments were accepted, matched by connection index
and, on the delivery port, by tag. This is stricter than the order per connection, which the
scoreboard already checks, and order between engines is left free.

Each port must also serve the engines round-robin. The testbench sees a grant one cycle later,
as a new descriptor in the port's output register. When one port has granted result ``r`` of
an engine and the other has not, ``r`` is in the engine's result buffer, so the engine
requests the other port until that port grants ``r``. While an engine is known to wait like
this, every other engine may be granted at most once before it, so the wait is at most 7
grants, the round-robin wait that the specification allows for in the link loop. A wait is only seen from the moment one
port passes the other, so the throttled phase of the arbiter run gives the two ports
different rates and must see at least 20 waits of exactly 7 grants at each port.

.. list-table:: Round-robin waits at commit a580805 (waits with at least one other grant, of
   them waits of 7 grants, delivery and ACK port)
   :header-rows: 1

   * - Run
     - Delivery
     - ACK
   * - arbiter
     - 609, 579
     - 560, 518
   * - backpressure
     - 518, 347
     - 160, 91
   * - axi_reset
     - 287, 150
     - 97, 31
   * - resets
     - 1,218, 550
     - 1,410, 734

No wait was longer than 7 grants in any run. In the workload, trains, regs and core_reset
runs the ports stay in step and no wait is seen, and the config_load runs see five waits of
one grant each.

Before commit a580805 the bursty readies of the backpressure, axi_reset and resets runs
never held a stall in the sign-off command's own build. Verilator had made the run-length
variables, passed to the ready function as an inout argument, local to each call, so every
cycle drew a new random ready (3,860 segments in the backpressure run, against 904 once the
stalls hold). The run lengths now live in an array.

The new checks were seen to fail on scratch copies that were not committed, built with
Verilator as the probe run builds the engine:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First error printed
   * - The arbiter's mask ignored (fixed priority), arbiter run
     - ``ACK port granted engine 1 a second time while these engines waited: 2 (after 2
       grants) 3 (after 2 grants) ...``
   * - The delivery port takes an engine's younger entry first, arbiter run
     - ``engine 1: delivery descriptor 2 is for conn 905 tag 000011, the engine's segment 2
       was for conn 521 tag 000009``
   * - Both ports always ready in the throttled phase
     - ``delivery port: 0 waits of 7 grants under throttled full load, at least 20 expected``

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
every mutant drawn (30 of 30 and 20 of 20 on commit a580805). Two engine mutants survive. The check runs the bench on a copy of the
engine that Yosys has flattened, whose registers have no names of their own, and the
command's rules keep the bench at the engine's ports. The probe run's preset and its check
on ``F`` therefore cannot reach the mutated logic there, and both mutants still survive on
commit 4a67f05 (``signoff run signoff/rsp_engine.toml --only lock,design,bench,mutants``,
29 of 30 and 19 of 20 caught)::

   note: survivor 23 (all): rtl/engine/rsp_engine_config.sv:108: u_config.g_counter[2].high[10] stuck at 0 in 'high + 16'd1', in the logic of u_config.g_counter[2].high (Yosys's $add, pin A, bit 10 of 16)
   note: survivor 99 (control): rtl/engine/rsp_state_memory.sv:114: u_state_memory.f_hit stuck at 1

Both were applied by hand to a copy of the RTL, and the probe run failed on each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the sign-off bench misses it
     - Probe run on the mutant
   * - ``rsp_engine_config.sv``, bit 10 of a counter's upper half stuck at 0
     - It shows at the first carry into the upper half after bit 10 is set, after
       2^26 + 2^16 counted events, about 537 M cycles or half an hour of simulation. The
       carry into bit 10 itself still gives the right value.
     - The ``preset`` run fails from 0x0400_FFF8 on (``read_counter index 0 select 2 gave
       0000000000010004, allowed '{'h4010004}``) and passes from 0x03FF_FFF8. The other
       runs pass.
   * - ``rsp_state_memory.sv``, ``f_hit`` stuck at 1 (a command of any index clears the
       forwarding register's live bit)
     - Not visible at the ports under the specified protocol: once a result's write has
       landed the forwarding register equals the SRAM, and the only reader that needs it
       before then checks the live bit in a cycle in which no command can issue.
     - 10 of 13 runs fail, for example the directed run with ``forwarding register of index
       1 lost its live bit to a command of index 2``. The workload, counters and preset runs
       set up no connection while ``F`` is live.

Sign-off scripts
----------------

The sign-off command judges each level alone. The scripts in ``scripts/signoff/`` measure
the targets that it leaves out, and ``make signoff`` runs them after the command at both
levels and writes one summary (``build/signoff/summary.txt``). Every script prints its
figures and ends with one line of the form ``KEY: PASS``, ``FAIL`` or ``ERROR``. It exits 1
on a miss and 2 when it cannot judge, for example on a missing file, a session that stopped
early, a line that does not parse or a net without parasitics. A miss whose key stands in
``signoff/pending`` counts as open in the summary, and a script that cannot judge never
does.

The timing figures come from OpenSTA sessions run by ``flat_sta.py``, one for each mode
(func, shift) and corner (SS, FF). Each links the top's final netlist with the engine's
netlist under all eight copies and reads one SPEF in which ``stitch_spef.py`` has joined
the top's SPEF with one copy of the engine's for each instance, every boundary net merged
with its engine side, since the timer keeps one parasitic network per flat net. It then
reads the top's SDC of the mode with its 5% derates.
As in the sign-off command's own runs, the clock gate's conditional arc is dropped in a
copy of the Liberty, and the SRAM, which has only a typical view, is derated by 10%. The
session writes its figures to ``figures.tsv`` and the worst paths across the engine boundary
to ``boundary_setup.rpt`` and ``boundary_hold.rpt``. Clock arrivals are taken midway between
the early and the late arrival, which removes the derates.

.. list-table::
   :header-rows: 1

   * - Key
     - Script
     - What it measures, against which limit
   * - ``flat_timing``
     - ``flat_timing.py``
     - Setup and hold WNS and TNS of every session, at least 0, with the worst
       boundary paths
   * - ``insertion_delay``
     - ``clock_insertion.py``
     - Arrival at every flop and SRAM clock pin from ``clk``, func mode at SS and FF,
       600 ps for ``core_clk`` and 700 ps for ``axi_clk``
   * - ``clock_skew_hierarchy``
     - ``clock_skew.py``
     - Spread of those arrivals for each clock over both levels, and the worst skew
       between launch and capture on register paths across the boundary, 100 ps. A path's
       skew is the clock's share of its slack: the launch clock's arrival at the launching
       register less the capture clock's arrival as the check takes it, derated, with the
       clock uncertainty and the reconvergence credit. On setup paths that is OpenSTA's
       ``clk_skew``. On hold paths ``clk_skew`` subtracts the credit that the hold check
       adds, so the session takes the launch clock's early arrival less the check's
       required time before the hold time (engine 6's result path of release 1.0 at SS:
       launch 517.2 ps, capture 607.3 ps, 10 ps uncertainty, 25.5 ps credit; -74.6 ps,
       where ``clk_skew`` reads -125.6 ps). Both figures are printed; the first is judged.
       A clock gate's enable (``ENA``) is no register: its check is against the gate's own
       clock pin, ahead of the registers it feeds by design, so those paths are left out.
       The paths judged are those the flat sessions keep: the worst path into every
       boundary endpoint of each check (``flat_sta.py --paths``, 1,000,000 by default).
       Until release 1.5 the sessions kept the 20 worst by slack, and the script passed
       releases 1.2 to 1.4 while a path outside them reads 135.4 ps (README)
   * - ``tap_spread``
     - ``tap_spread.py``
     - Output arrivals of ``htree_tap_0`` to ``htree_tap_8``, 15 ps. Tap ``N`` must drive
       ``clk_tap_N``, which reaches ``u_engine_N/clk`` for ``N`` up to 7 and no engine
       for tap 8
   * - ``hold_buffer_area``
     - ``hold_buffers.py``
     - Area of the cells named ``holdN`` (the flow's hold repair) and of every ``HB``
       delay cell, over the area of all standard cells except fill, decap and tap cells,
       under 10% at each level
   * - ``slvt_share``
     - ``slvt_share.py``
     - Cells on ``*_ASAP7_75t_SL`` masters among the same cells, at most 35% at each level
   * - ``scan_chains``
     - ``scan_chains.py``
     - Chains traced in the databases from ``scan_in[N]`` through buffers, inverters and
       each scan flop (``SI`` to ``QN``), and through the engine's chain wherever a top
       chain enters an engine, to ``scan_out[N]``. The engine must have 8 chains, the top
       80 (engine ``e`` on chains ``8e`` to ``8e+7``), and no chain may hold more than 800
       flops. Each flop's clock is traced back through buffers and clock gates to a clock
       of the top's SDC, and a top chain may change clock only through a lockup latch
       (``DLL``) on the launching clock
   * - ``engine_utilization``
     - ``utilization.py``
     - Synthesized cells and macros over the routed core, 54% within the floorplan
       check's 1.5 points, with the routed figure printed beside it

Two tools read the boundary paths apart without judging them. ``boundary_clocks.tcl``, given
to ``flat_sta.py`` as ``--extra``, writes for the worst path into every boundary endpoint the
launch and capture arrivals (early and late) and the last pin that both clock paths share, with
its own arrivals. ``boundary_skew.py`` groups those paths by direction and unit, counts the
paths over a threshold (80 ps) and takes each group's worst clock share apart into the nominal
difference of the two registers, the derates beyond the reconvergence credit and the
uncertainty. For a tree that is not routed yet, ``make rsp_top-tree-views`` writes the tree
stage's netlist and two estimates of its parasitics (the H-tree's nets at their own rate), and
``tree_spef.py`` joins them into the file that the flat sessions read. Run rsp_top 21 used both
on release 1.3 and on every trial of the boundary fix. ``tests/test_boundary_tools.py`` checks
the decomposition on release 1.3's worst path and the failures on a stopped session, an
unparsed line, a path inside one level and a missing H-tree net.

With ``--engine-copies 0`` the session times one netlist alone. Run on the routed engine
with its own SDC, it gave exactly the sign-off command's figures (setup +9.3 ps at SS, hold
+2.5 ps at FF, 58.2 ps of skew), which is how the session was checked.

.. list-table:: Engine figures (routed engine of run rsp_engine 05)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion, ``clk`` to the latest of 4,172 sinks (ps)
     - 312.1
     - 189.3
   * - spread of the sink arrivals (ps)
     - 58.2
     - 41.8
   * - hold buffers, share of cell area
     - 9.06% (4,519 cells, 329.4 of 3,635.5 um2)
     -
   * - SLVT, share of cells
     - 17.82% (4,679 of 26,256)
     -
   * - scan chains
     - 8 of 520 flops
     -
   * - utilization, synthesis and routed
     - 54.23%, 60.01%
     -

On the placed top, the chains trace as 80 chains of 520 to 585 flops, and 16 of them run
through the top's own logic alone. The top's tree and routing are not built yet, so the
flat figures, the insertion and skew across the hierarchy and the tap arrivals have been
measured only on synthetic inputs so far.

Each script was seen to fail on a bad input. ``tests/test_signoff_scripts.py`` repeats
these cases, with the sessions of ``tests/cases/flat_sessions`` edited and small databases
built from the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Last line printed
   * - ``flat_sta.py`` and the session
     - The placed top with no parasitics of its own (a SPEF with one net)
     - ``flat_timing: ERROR func SS: 35173 loaded nets have no parasitics``
   * - ``flat_sta.py`` and the session
     - A top netlist with one engine instance
     - ``flat_session error: 1 instances of rsp_engine, 8 expected``
   * - ``flat_timing.py``
     - Hold WNS of -6.3 ps in func at FF
     - ``flat_timing: FAIL setup WNS 7.8 ps, hold WNS -6.3 ps (func FF hold negative)``
   * - ``flat_timing.py``
     - A session without its end mark
     - ``flat_timing: ERROR .../func_SS/figures.tsv has no end mark, so the session
       stopped early``
   * - ``clock_insertion.py``
     - An engine flop at 615 ps at SS
     - ``insertion_delay: FAIL ... core_clk SS 615 ...``
   * - ``clock_skew.py``
     - A top flop 95 ps earlier than the rest at SS
     - ``clock_skew_hierarchy: FAIL ... core_clk SS spread 138 ...``
   * - ``tap_spread.py``
     - ``htree_tap_4`` 10.6 ps late at FF
     - ``tap_spread: FAIL spread SS 10.0, FF 16.6 ps (limit 15)``
   * - ``tap_spread.py``
     - No tap buffers (as on the placed top)
     - ``tap_spread: ERROR func SS: no tap buffer carries core_clk``
   * - ``hold_buffers.py``
     - 2 of 10 equal buffers named ``hold0`` and ``hold1``
     - ``hold_buffer_area: FAIL rsp_engine 20.00% (limit under 10%)``
   * - ``slvt_share.py``
     - 4 of 10 inverters on SLVT
     - ``slvt_share: FAIL rsp_top 40.00% (limit 35%)``
   * - ``scan_chains.py``
     - One chain of 801 flops
     - ``scan_chains: FAIL engine 1 chains of 801 to 801 flops (limit 800)``
   * - ``scan_chains.py``
     - A chain cut after its twelfth flop
     - ``scan_chains: ERROR engine: scan_in[0] ends on an unconnected pin after 12 flops``
   * - ``scan_chains.py``
     - A top chain from two flops on ``axi_clk`` into two on ``core_clk``, with no latch
       or with the latch on ``core_clk``
     - ``top chain 1 crosses from axi_clk (axi1) to core_clk (core0) without a lockup latch on axi_clk``
   * - ``scan_chains.py``
     - The routed top of run rsp_top 09, stitched before chains were kept on one branch
     - ``top chain 64 crosses from axi_clk ... to core_clk ...`` (112 crossings, all in chain 64)
   * - ``utilization.py``
     - One SRAM and ten buffers in a 40 x 60 um core
     - ``engine_utilization: FAIL 29.29% at synthesis, 29.29% routed (start 54 +- 1.5%)``

Coverage
--------

The sign-off command's coverage check runs on every landing at both levels and needs 90%
of the RTL's lines and branches. At the top the engine's modules are counted with the
top's own, reached through the top testbench alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``rsp_engine``
     - 369 of 369 (100%)
     - 133 of 133 (100%)
   * - ``rsp_top``
     - 665 of 667 (99.7%)
     - 269 of 271 (99.3%)

No exclusion is configured. The top's runs miss two places:

.. list-table::
   :header-rows: 1

   * - Place
     - Why
   * - ``rsp_engine_config.sv``, the carry into a counter's upper half (``if (low_full)``)
     - It needs 65,536 counted segments in one engine, about 524,000 cycles at the top. The
       engine testbench's counters run covers it.
   * - ``rsp_axil_regs.sv``, ``COMMAND_START`` held while ``bridge_idle`` is low
     - Not reachable. The register block enters ``COMMAND_START`` only from ``IDLE``, which
       follows ``SETTLE`` (left only when the bridge is idle) or a response. The request
       falls with the response, the core half goes idle one ``clk`` cycle later, and the
       block is back in ``COMMAND_START`` no earlier than three ``axi_clk`` cycles after the
       response. A core reset clears the core half at once.

Scan shift simulation
---------------------

``make scan-shift`` runs ``scripts/run_scan_shift.sh`` on both levels, outside CI. The
script writes the level's netlist from its database with OpenROAD, adds the engine's own
netlist at the top, and shifts a pseudo-random pattern through every chain with
``scan_en`` high and a 10 ns clock, in Icarus without delays. Each chain has its own
generator, so crossed chains show. A chain's length is counted from the first known bit at
its ``scan_out``, must equal the stitched order and must not exceed 800 flops, and every
later bit must match the pattern, inverted where the chain has an odd number of flops.
The shift runs 1,056 cycles, the longest allowed chain plus 256 bits.

The database is the closing ECO's, the final or the routed one when it was written after
the chains were stitched, else the copy of the placement (``build/LEVEL/placed.odb``).
A missing database fails the check, and ``SCAN_DATABASE`` names another one.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists
     - Chains
     - Result
   * - ``rsp_engine``
     - hand-off database of release 1.2 (run rsp_engine 10's flow, rebuilt)
     - 8 of 520 flops
     - pass, 56 s (release 1.2; release 1.1: 54 s, release 1.0: 40 s)
   * - ``rsp_top``
     - hand-off database of release 1.2 (run rsp_top 18: release 1.1's route with the
       threshold step), engines from the same build
     - 64 of 520 flops through the engines; in the top, 1 of 189 (``axi_clk``), 4 of 610
       and 11 of 611
     - pass, 699 s (release 1.2; release 1.1, run rsp_top 17: 779 s; release 1.0, run
       rsp_top 15: 682 s)

The leakage ECO's databases run the same simulation with ``SCAN_FINAL=leakage``: release
1.5 (runs rsp_engine 12 and rsp_top 20, registers at a slower threshold) passes at both
levels, 8 and 80 chains, in 91 s and 927 s. On the same netlists ``make xcheck`` (with
``XCHECK_ENGINE_NETLIST`` and ``XCHECK_TOP_NETLIST``) passes, and the sign-off runs of
signoff/rsp_engine-leakage.toml and signoff/rsp_top-leakage.toml run the bench on the gate
netlists, equivalence and the mutants exactly as the release's configurations do
(runs/rsp_top_20_leakage.rst).

Runs rsp_engine 05 and rsp_top 01 (its placement, named with ``SCAN_DATABASE``) passed
first, in 69 s and 757 s, with the top's own chains at 584 and 585 flops before they were
split by clock branch. The check was also seen to fail on a copy of that
placement in which chain 43 was cut at the ``scan_in[3]`` pin of ``u_engine_5``::

   SCAN chain 43: output still unknown after 800 shifts (broken or too long)
   SCAN FAIL rsp_top: 1 of 80 chains

Known weaknesses
----------------

- In the sign-off bench, counter wrap-around is never reached, and only counters 0 and 2
  cross the 16-bit carry. Only the probe run's preset covers both. CI runs the probe, but
  the sign-off command cannot see it, so its mutant check still reports the two engine
  survivors (Mutants).
- Offsets within 65,535 of 2^31 are not exercised by random stimulus.
- A round-robin wait is checked only from the moment one output port has passed the other
  for that engine. With both ports always ready they move in step and no wait is checked,
  so fairness rests on the arbiter, backpressure, axi_reset and resets runs.
- For a segment sent between a command's request and its response, the engine testbench
  accepts every outcome that the interface allows, and only the edges run pins one.
- Both references and the engine testbench share one writer, so the hand-written values of
  the directed cases and of the model's tests are the independent checks.
