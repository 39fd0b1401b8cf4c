Integration notes
=================

Blackcap-RSP is delivered as one hardened block, ``rsp_top``, with its eight reassembly
engines (``rsp_engine``) inside. The NIC carries two ports and places one block for each.
This page gives what the chip must provide to the block and what it may rely on. Figures
name the run that made them. The delivered top is release 1.6 (commit bfe1d11, run rsp_top
24), built by make from an empty build folder: 552.258 x 265.14 um, with eight copies of the
square engine (115.56 x 115.56 um), which signs off on its own. Its misses are listed under
Known misses. The engine's port budgets (constraints/rsp_engine.budget.sdc) are written from
its flat timing (commit 62e6364). The leakage ECO of both levels on release 1.6 (run rsp_top 25)
puts cells with setup to spare, registers among them, on a slower threshold with the same
metal. Its databases come with ``make handoff RSP_HANDOFF_DATABASE=leakage``. The engine's
clock-to-output and setup times change with its slower registers, so an integrator who takes
the ECO's engine takes its Liberty views with it (build/rsp_engine/abstract_leakage); its pins,
outline, clock pin and the tap arrivals do not move.

Outline and pins
----------------

The outline follows from the engine's size, which changed between runs rsp_top 09 and 10.
Take the sizes from the specification (Floorplan) and the pin positions from the delivered
LEF, never from a copy of them. The side of each interface is the same in both.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``clk``
     - south-west corner, the first pin of the south edge
   * - ``rst_n``, ``axi_aresetn``, ``axi_phase``
     - south, next to ``clk``
   * - ``s_axi_*``
     - south, west end
   * - ``seg_in_*``
     - west
   * - ``dlv_out_*``, ``ack_out_*``
     - east
   * - ``scan_en``, ``scan_in[79:0]``, ``scan_out[79:0]``
     - north

In the LEF of release 1.6 (``make handoff``) the 518 signal pins on the west and east edges
are on M4 and the 263 on the north and south edges on M5; VDD and VSS are on M9. The block routes signals up to M7 and carries
its supply on M8 and M9.

Clocks
------

``clk`` carries ``core_clk`` (800 MHz, 1.25 ns) in functional mode and ``shift_clk``
(100 MHz, 10 ns) in shift mode. The AXI clock ``axi_clk`` (400 MHz) is made inside by a clock
gate that passes every other ``clk`` pulse, so the chip supplies no second clock. Setup
uncertainty is 40 ps and hold uncertainty 10 ps in every mode.

The port budgets count from the mean clock arrival at the block's own registers, not from
the ``clk`` pin. The parser, the DMA and transmit logic and the AXI4-Lite master must
therefore be clocked with that latency from the common source, within the skew that the
chip's clock plan allows. A neighbour clocked at the edge of the ``clk`` pin would see the
block's outputs about one insertion late and fail. The latency that the budgets assume is:

.. list-table:: Mean register clock arrival after the ``clk`` pin, release 1.6 (``make handoff``, functional constraints, extracted parasitics)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 536.4 ps
     - 395.7 ps
   * - ``axi_clk``
     - 520.8 ps
     - 387.3 ps

The timing views carry the block's clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``seg_in_*``
     - ``core_clk``
     - 560 ps (parser adjacent)
   * - ``dlv_out_*``, ``ack_out_*``
     - ``core_clk``
     - 680 ps (DMA and transmit logic across the die)
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,000 ps of its 2,500 ps period
   * - ``axi_phase``
     - ``core_clk``
     - 625 ps (half the core period)

``axi_phase`` must be high in the core cycle that starts each period of the master's
400 MHz clock, and must toggle in every core cycle, also while either reset is low. A late
``axi_phase`` would be captured one core cycle off and put ``axi_clk`` on the wrong core
edge, so it has a budget like any other synchronous input.

The Liberty views give the ``s_axi_*`` arcs against ``clk``, because a view cannot hold a
clock that is made inside. Those paths belong to ``axi_clk``, whose rising edges are the
``clk`` edges that start a cycle with ``axi_phase`` high, so chip timing must give them the
2.5 ns AXI period, for example by a two-cycle setup multicycle path with the hold check kept
on the launch edge.

Resets
------

Both resets are active low and asynchronous at the pins, and each passes two synchronizer
flops inside. They may come from any source and in any order, alone or overlapping in any
way. ``clk`` and ``axi_phase`` must run while either is low. The constraints bound each
reset's path to its first synchronizer flop to one core period, with no hold check, so the
chip needs no timing relation between a reset and ``clk``, only a clean level held for the
minimum length. What each reset clears is in the interface document (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Acts on
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the third ``clk`` edge after it falls
     - ``seg_in_ready`` rises on the sixth ``clk`` edge after ``rst_n`` rises, and
       ``dlv_out_valid`` and ``ack_out_valid`` stay low until then
   * - ``axi_aresetn``
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)
     - the third ``axi_clk`` edge after it falls
     - the slave accepts no access until no engine command is outstanding, at most 64
       ``clk`` cycles after it rises

Scan
----

Every flop is a scan flop and every clock gate opens with ``scan_en``. The block has 80
chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 63 run through the engines,
engine ``e`` holding chains ``8e`` to ``8e+7``, and chains 64 to 79 run through the top's own
logic. Chain 64 holds the flops on ``axi_clk`` and 65 to 79 those on ``core_clk``, so no chain
crosses from one clock branch to the other.

.. list-table:: Chain lengths, releases 1.0 and 1.1
   :header-rows: 1

   * - Chains
     - Flops
   * - 0 to 63
     - 520 each
   * - 64 (``axi_clk``)
     - 189
   * - 65, 68, 72, 76
     - 610 each
   * - 66, 67, 69, 70, 71, 73, 74, 75, 77, 78, 79
     - 611 each

The scan flops have only an inverting output, so a chain of odd length returns the pattern
inverted. The scan shift simulation checks every chain in that way, and passed through all
88 chains (8 in the engine alone, 80 in the top) on the databases of releases 1.0 and 1.1.

In shift mode ``scan_en`` is held high and ``clk`` carries ``shift_clk``. The shift
constraints give ``scan_in`` and ``scan_out`` 2,500 ps outside the block, counted from the
mean arrival of ``shift_clk``, and keep the functional ports' budgets against ``shift_clk``.
In functional mode ``scan_en`` must be low, and the scan ports are timed against
``core_clk`` with 625 ps outside. The constraints have no capture mode of their own: a
capture cycle with ``scan_en`` low is timed as functional.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as straps on M9 across the whole block,
and the chip feeds them from its bumps. Inside, M8 straps cross the middle of every engine
and reach its M5 straps through via stacks (specification, Power grid), in groups of four
since release 1.6 (one pair in release 1.3).

The static IR limit of 3% per rail applies at SS (0.63 V) and is shared as 2.0% for the top,
from its M9 pins to the engines' pins, and 1.0% inside each engine. Sign-off feeds the block
over the whole length of its M9 straps, so the chip's own drop from its bumps to those straps
comes on top of these figures. The SRAMs' fixed 2.5 mW draws more current at 0.63 V, so the
drop's share is larger at SS than at TT.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured at SS (sign-off ``ir``)
     - At TT (``make power-tt``)
     - Run
   * - top, release 1.6
     - 2.0%
     - 1.32% on VDD (8.3 mV), 1.38% on VSS (8.7 mV)
     - 1.07% on VDD, 1.11% on VSS
     - rsp_top 24
   * - top, leakage ECO on release 1.6
     - 2.0%
     - 1.29% on VDD, 1.35% on VSS
     - 1.05% on VDD, 1.10% on VSS
     - rsp_top 25
   * - engine (releases 1.3 and 1.6)
     - 1.0%
     - 0.27% on VDD, 0.18% on VSS
     - 0.25% on VDD, 0.17% on VSS
     - rsp_top 24
   * - top, release 1.3
     - 2.0%
     - 1.88% on VDD, 2.07% on VSS: **missed**
     - 1.53% on VDD, 1.68% on VSS
     - rsp_top 23

The top's TT figures count each engine with the power of its SS sign-off run (32.94 mW; the
engine reads 33.05 mW at TT). The engine's leakage ECO changes its figures by less than 0.01
point. At SS the block draws
269.7 mW (release 1.6, sign-off ``power`` with the workload's activity), of which each engine
counts with its own run's 32.94 mW.

Views
-----

``make handoff`` writes the views into build/handoff from the final databases of both levels
(the closing ECO's variants), and on a clean checkout builds those first with the targets
that ``make signoff`` uses. None of it is committed. A view that can't be made, or that
disagrees with the others, fails the target. Other databases are named with
``RSP_HANDOFF_TOP_RESULTS``, ``RSP_HANDOFF_ENGINE_RESULTS`` and ``RSP_ENGINE_ABSTRACT`` (the
engine's views that the top was built against), with ``RSP_HANDOFF_BUILD`` left empty.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
     - Corners
   * - GDS
     - ``gds/rsp_top.gds``
     - the flow's GDS of the top's hand-off database, with the engine's GDS merged in
     -
   * - LEF
     - ``lef/rsp_top.lef``, ``lef/rsp_engine.lef``
     - ``write_abstract_lef`` on each level's final database
     -
   * - Liberty
     - ``lib/rsp_top_SS.lib``, ``lib/rsp_top_FF.lib``, ``lib/rsp_engine_SS.lib``,
       ``lib/rsp_engine_FF.lib``
     - ``write_timing_model``, one corner to a session, on extracted parasitics
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``netlist/rsp_top.v``, ``netlist/rsp_engine.v``
     - ``write_verilog`` on each level's final database
     -
   * - SPEF
     - ``spef/rsp_top.spef``, ``spef/rsp_engine.spef``
     - the flow's extraction of each final database
     - one extraction corner, used for SS and FF alike
   * - SDC
     - ``sdc/rsp_top.func.sdc``, ``sdc/rsp_top.shift.sdc``, ``sdc/rsp_engine.func.sdc``,
       ``sdc/rsp_engine.shift.sdc``
     - constraints/
     - modes func and shift
   * - manifest
     - ``manifest.json``
     - size, SHA-256 and source database of each file, the commit (with a note when the
       tree was dirty), the mean clock arrivals and the layout check
     -

The netlist ``rsp_top.v`` instantiates ``rsp_engine`` eight times (``u_engine_0`` to
``u_engine_7``), and ``rsp_engine.v`` defines it, with its six ``fakeram_256x64`` macros each.
Both come from the database that the GDS is streamed from. For the top that is the hand-off
database, the ECO'd top read back from DEF against the engine's abstract, in which the top's
own units are flattened into ``rsp_top`` under escaped names. The closing ECO's own database,
which keeps the unit hierarchy, is overwritten by that step, and the routed base predates the
ECO, so neither describes the delivered layout.

The timing views are written as the engine's abstract is, from the functional constraints
without driving cells and derates, since ``write_timing_model`` would count an input's driving
cell into every arc and the chip's timing derates the arcs again. ``scan_en`` is left free, so
the scan arcs stay in. The engine's views are written again from its final database and must
equal those that the top was built against. The top's views are timed on the delivered
netlist and SPEF, after a check that every net with a load has parasitics. They model only
the paths to and from the pins, so the block's internal misses do not show in chip timing,
and they carry no ``pg_pin``.

The kit's SRAM (``fakeram_256x64``) has no layout, so its 48 instances are empty cells in the
GDS, and the chip must merge a real memory's layout there. Standard cells that both levels
use carry each shape twice in the GDS, identical copies from the kit's layout and the
engine's. The target checks that the merged engine equals the engine's own final GDS in every
shape and placement, and that no other cell is empty.

The SPEF is the flow's own single extraction (OpenRCX with the platform's rules). Sign-off
extracts again at each of its corners, and those parasitics are not delivered. The mode SDCs
take their budgets' reference register from ``at_mean_arrival``, a helper that they source
from the sign-off installation (``/opt/signoff/sdc.tcl``). A chip flow without it must replace
those references, for instance by the clock latencies above. No constraint file sets a slew
limit of its own (``set_max_transition``), on clock paths or elsewhere, so the cell
libraries' limits apply.

On the clean checkout of release 1.1, after ``make signoff``, ``make handoff`` found every
stage up to date and wrote the 15 files in 260 seconds on three threads, and every check
passed (``handoff: PASS 15 views at commit 1c449a5``). On the same clone pulled to b44999b
(run rsp_top 18) it wrote them again in 190 seconds (``handoff: PASS 15 views at commit
b44999b``), and on the clean checkout of release 1.2 in 231 seconds (``handoff: PASS 15 views
at commit 9c5d132``). Release 1.6's build (run rsp_top 24's clone at bfe1d11, whose only change
from the commit was runs/signoff.csv, written by sign-off's record) gave ``handoff: PASS 15
views at commit bfe1d11 (the tree was dirty: 1 paths differ from the commit)``, with
``RSP_HANDOFF_BUILD`` empty.

Known misses
------------

Both levels give ``SIGNOFF PASS`` at release 1.6 (commit bfe1d11, run rsp_top 24), with power
and static IR drop judged at SS. No ``--release`` run was made on it. Every script of
``make signoff`` passes on that build but the boundary skew. ``make acceptance`` passes its
port-budget check on it (least margin 5.1 ps) and on its leakage ECO (run rsp_top 25, least
margin 2.7 ps), with the budgets of commit 62e6364, which are written from it.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Limit
   * - the engine alone against its budget SDC (``make engine-budgets``), hold at FF
     - -4.9 ps on ``res_data[46]``; -1.1 ps (func) and -2.1 ps (shift) on ``scan_in[6]``
     - 0 ps
   * - skew across the hierarchy (the skew script, which judges the worst path into every
       boundary endpoint; pending)
     - 104.9 ps at SS and 109.9 ps at FF at worst, ``u_cfg_bridge.cfg_req_data[29]`` into
       ``u_engine_7/u_config/cmd_data[29]`` (``u_engine_3`` at FF), slack positive; 63 paths
       over the limit at SS, 721 at FF
     - 100 ps

The miss comes from the top's clock tree. With the uncertainty and the derates on the clock
paths beyond the H-tree root, a boundary path starts at 88 to 95 ps of the 100 ps at SS, so the
two registers may differ by a few ps only (runs/rsp_top_21_boundary_skew.rst). Release 1.6's
tree scripts pad and trim the top's registers that face the engines' result, credit and
response flops, and release 1.3's worst path (135.4 ps at SS) reads 90.8 ps; the paths over
the limit now start at the configuration bridge and, at FF, at the dispatcher, and end in the
engines, with a few from engines 2 and 3 into the output arbiter at SS (up to 102.8 ps). The
engine does not change, so its views stay as delivered.

Every check of the sign-off command passes on release 1.6's top, among them setup (+49.5 ps
at SS, on ``dlv_out_ready``), hold in both modes (+5.7 ps at FF), slew and capacitance, IR
drop, drc, lvs and routing. Flat setup (+33.5 ps), flat hold (+3.0 ps at FF in shift mode,
on ``s_axi_wdata[23]`` into ``u_axil_regs.cmd_window[23]``; +3.4 ps in func mode, inside
engine 3), insertion (588 ps at SS), skew among registers (71 ps at SS, 72 ps at FF), tap
spread (7.5 ps at FF) and hold buffers (top 5.59%, engine 7.27%) pass too; boundary skew does
not (above).

The engine timed alone against its budget SDC (``make engine-budgets``) misses hold at FF by
4.9 ps on the result link (``res_data[46]``) and by 1.1 ps (func) and 2.1 ps (shift) on the scan
inputs, all within the 25 ps of hold margin that the budgets' ``-min`` values carry; flat hold
across the boundary keeps at least +19.5 ps at FF (specification, Budgets from flat timing). The
top asks more hold of the engine than the plan at seven pins: ``res_first`` of engines 2, 7 and
3 and ``res_data[137]`` of engine 2, into the output arbiter, and
``scan_in[7]`` and ``scan_in[4]`` of engine 6 and ``scan_in[5]`` of engine 3. A closing-ECO step
that put hold buffers on the top's side of those pins was tried on a copy of release 1.6's
routed top and did not route (779 violations after 64 passes, with four scan-enable nets that
the router had to take up again after DRT-1231), so it is not in the flow.

The AXI inputs' budgets refer to the register nearest ``shift_clk``'s mean arrival in shift
mode; sign-off of the top alone takes that mean over the top's registers. The chip's sources
should launch the inputs no earlier than their budgets' reference. Release 1.3 (commit
b32595e) misses the top's share of the static IR drop at SS (2.07% on VSS, run rsp_top 23).
Release 1.1 (run rsp_top 17) missed flat hold on ``scan_in[65]`` by 4.0 ps, and release 1.0
(run rsp_top 15) missed insertion (624 ps at SS).
