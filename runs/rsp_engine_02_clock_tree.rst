Engine 02: clock tree, SRAM clocks and hold repair
==================================================

This run built the engine's own clock tree on the placed database of run 01 and repaired
setup and hold on it. The tree builder's own timing repair is skipped. A hook before the
tree takes the six SRAM clock pins off the clock net, and a hook after it hangs each of
them on the leaf net of the register tree whose buffer stands nearest, pads the root until
the registers' mean arrival reaches the budget, reads the constraints again with the tree
built, and repairs timing with margins of 10 ps (setup) and 8 ps (hold). Clock wires are
estimated as M5 wires instead of the platform's 51 ohm/um.

::

   [INFO FLW-0981] 6 SRAM clock pins taken off the clock net for the tree.
   [INFO FLW-0983] u_state_memory/u_state_sram/u_macro clock on clknet_leaf_38_clk_regs, 4.1 um from its driver.
   [INFO FLW-0984] Mean register clock arrival at SS before padding: 239.9 ps.
   [INFO FLW-0985] Mean register clock arrival at SS after 2 pad buffers: 288.6 ps.
   [INFO RSZ-0046] Found 1888 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -40.617 | -11140.995 | u_config/cmd_index[0]$_DFF_P_/D
   final |       0 |    3062 |            0 |    +3.0% |   8.002 |   0.000 | u_range_unit/c9_ack[235]$_DFF_P_/SI

The tree has 835 clock cells (480 buffers, 345 balancing loads, 8 delay buffers and the two
pad buffers), all BUFx12 in LVT. The engine's own tree came to 240 ps at SS, and two
BUFx4 at the root raise the mean to 289 ps, within the specification's 40 ps of the top's
300 ps. Register arrivals at SS span 269 to 309 ps, from the gated input register of the
ingress queue to an ungated register.

Most hold misses are on the input ports and on the SRAM inputs. An input's launch counts
from the early arrival of the register at the mean, and its capture from the late arrival
of a register on another branch, so 5% OCV on about 290 ps of uncommon clock comes on top
of the real skew. The SRAM inputs need their 50 ps of hold. The 3,062 buffers are 223 um2,
6.4% of the cell area, within the specification's 10%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
   * - placed (run 01)
     - +222.3
     - 0
     - -2.5
     - 3,166.1
   * - tree built, before repair
     - -42.3
     - -51.3
     - -255.6
     - 3,308.9
   * - tree built, after repair
     - +177.7
     - 0
     - +8.0
     - 3,474.9

The row before repair is the flow's own report, taken with the SRAM clock pins still off
the net, so its hold figure includes the unclocked SRAM inputs.

Not checked here: clock slew and the spread of the port registers around the mean are
judged by the sign-off run on the routed layout (run 03).
