Engine 01: outline and SRAM row for six macros
==============================================

RANGE_SLOTS went from 4 to 5 after the first synthesis gave 19,892 cells against the
estimate of 27,000, so the engine now has six SRAMs (state and five range slots). This run
synthesized the engine again, fixed the outline from the new netlist and took it through
placement.

The 54% rule on the new netlist asks for a core of 13,135 um2::

   [INFO FLW-0961] Engine utilization at synthesis: 54.2% of 13078.6 um2.

A square core of that area (114.6 um) leaves 14.3 um beside the six macros (100.32 um).
Each macro has 139 signal pins on its left edge on M4, and the M4 obstruction covers the
whole macro, so every one of those nets leaves its gap upward on M3 or M5, about 42 tracks
per um beside the supply straps. Gaps of 2.4 um (one per macro) or 4.8 um (one per pair)
would hold fewer tracks than nets. We therefore mirror every second macro (MY), so that two
macros face one shared gap, stand the pairs back to back, and widen the core to 126.144 um.
The three gaps are 8.6 um wide, their 278 nets fill about 76% of the tracks, and the hold
buffers for the macro inputs (five for each of 74 inputs, 54 um2 a gap) take a sixth of the
area between the keep-outs. The height follows from the area on the row grid.

::

   [INFO FLW-0923] u_state_memory/g_range_sram\[0\].u_range_sram/u_macro at 0.54 0.576 MY
   [INFO FLW-0923] u_state_memory/g_range_sram\[1\].u_range_sram/u_macro at 25.868 0.576 R0
   ...
   [INFO FLW-0923] u_state_memory/u_state_sram/u_macro at 109.964 0.576 R0
   PASS macros: 6 fakeram_256x64 from x 0.540 to 126.684 um, MY/R0, pin gaps of 8.608, 8.608, 8.608 um
   PASS scan chains: 8 chains of 520 to 520 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - RANGE_SLOTS 4
     - RANGE_SLOTS 5
   * - cells at synthesis
     - 19,892
     - 21,614
   * - standard-cell area at synthesis (um2)
     - 2,657.3
     - 2,879.6
   * - SRAMs
     - 5, R0
     - 6, MY and R0 in pairs
   * - die (um)
     - 110.16 x 105.84
     - 127.224 x 104.76
   * - pin gaps (um)
     - 5 of 5.1, one per macro
     - 3 of 8.6, one per pair
   * - utilization at synthesis, placed
     - 54.0%, 56.5%
     - 54.2%, 56.4%
   * - placed setup WNS at SS (ps)
     - +233
     - +222
   * - placed hold WNS at FF (ps)
     - -2.6
     - -2.5
   * - SLVT share
     - 22.4%
     - 21.9%

The core is 0.82 as high as it is wide, which the top floorplan must take into account: four
engines and three channels are about 539 um across, and two rows with the central channel
about 222 um high.

Not checked in this run: the gap capacity was estimated from track counts and is only
proven by the detailed routing of run 02. Hold at the SRAM inputs is left to repair after
the tree.

.. image:: images/rsp_engine_place.png
   :width: 60%
