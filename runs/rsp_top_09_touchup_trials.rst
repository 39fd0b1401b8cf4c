Top 09: trials of the ECO's touch-up on the routed base of run rsp_top 08
=========================================================================

The closing ECO of run rsp_top 08 met setup, hold and slew on its estimates and lost them in
its whole reroute (-282.9 ps and 1,100 slew misses after it). The touch-up
(flow/rsp_top/eco_touchup.tcl) is meant to follow the ECO: repair on the parasitics of the
ECO's own route, one corner to a session as sign-off reads the top, and route again only
what it changes. These trials ran it on saved databases of run rsp_top 08, in variants of
their own (``eco_trial``, ``eco_trial2``), with ``make rsp_top-touchup
RSP_TOP_ECO_VARIANT=... RSP_TOP_CORES=6`` on commits 7c0adaa to db1f52d and the changes made
between the trials. None of them has yet routed to the end, so the touch-up is off by
default (``RSP_TOP_ECO_TOUCHUP = 0``) and run rsp_top 09 did not use it.

A database read from DEF
------------------------

The hand-off database of run rsp_top 08 is written from DEF, against the engine's abstract.
On it (trial ``eco_trial``), read_spef found none of the nets inside the units and said so
only with warnings (``STA-1650``, over 1,000), and the session timed those nets with no wire:
setup read -17.1 ps at SS where sign-off reads -282.9 ps. The same happens in the flow's
final report of that database, which is why run rsp_top 08's final report read -17.1 ps. The
touch-up now counts the drivers without parasitics (``report_parasitic_annotation``) and
stops when there are too many::

   Found 22313 unannotated drivers.
   [ERROR FLW-0959] 22313 drivers have no extracted parasitics (at most 100 allowed).

That count was taken with the divider escaped in the SPEF's name map, which therefore did not
help; the count without the escape was not taken. On the routed base
(``6_final.odb``, written by the flow with its hierarchy), 204 drivers had no parasitics, so
the bound is 500 for the slow step.

Repair, one corner to a session (trial ``eco_trial2``, routed base of run rsp_top 08)
-------------------------------------------------------------------------------------

The slow step (``CORNERS=slow``) reads the flow's constraints without its two exceptions on
``axi_clk``, since one corner to a session gives the divided clock its own latency::

   [INFO FLW-0950] ECO touch-up slow, before repair: slow setup -282.7 ps (TNS -7483.2), hold -65.6 ps (TNS -5576.9); 3231 slew misses, worst slew slack -694.5 ps.
   [INFO FLW-0976] Touch-up split 5 clock leaf nets.
   [INFO FLW-0950] ECO touch-up slow, after repair: slow setup 12.1 ps (TNS 0.0), hold 4.1 ps (TNS 0.0); 6 slew misses, worst slew slack -86.2 ps.
   [INFO FLW-0973] Touch-up slow changed 1862 cells and removed 94.

The hold miss at SS (-65.6 ps) is the one sign-off reported on the register block's scan
paths into the configuration bridge (-65.2 ps); the two-corner ECO cannot see it. The five
leaf nets split had clock edges of 68.4 to 86.6 ps at SS. The fast step then::

   [INFO FLW-0950] ECO touch-up fast, before repair: fast setup 253.3 ps (TNS 0.0), hold -61.3 ps (TNS -24319.4); 99 slew misses, worst slew slack -433.4 ps.
   [INFO FLW-0950] ECO touch-up fast, after repair: fast setup 203.7 ps (TNS 0.0), hold 4.0 ps (TNS 0.0); 99 slew misses, worst slew slack -433.4 ps.
   [INFO FLW-0973] Touch-up fast changed 4086 cells and removed 0.

On this base (before any ECO), the fast step added about 4,100 hold buffers. After the ECO
itself, which repairs hold too, the count would be lower; that was not run.

Routing what changed
--------------------

.. list-table::
   :header-rows: 1

   * - Way
     - What happened
   * - wires of the changed nets taken up; guides from an incremental global route in the
       fast step; the slow step's nets marked for it by connecting a pin again
     - detailed route 45,162 violations after its first pass and 2,191 after the second;
       then ``DRT-1231`` (a pin without access point, on ``u_out_arbiter/g_engine[6].
       g_entry[0].lower[83]$_DFF_P_/D``), which starts the route again. Stopped.
   * - every wire taken up, the router following each net's guides
     - 47,327 violations after the first pass, 0 at the end, then ``FLW-0953``: the nets
       that the slow step made had no guides (1,743 in its database), and stayed unrouted
   * - an incremental global route in each step
     - still in maze routing after 17 minutes with the flow's layer derating, and after 10
       minutes with none (``-congestion_iterations 10 -allow_congestion``). Stopped.
   * - guides over each changed net's pins (2 um wider, every layer), every wire taken up
     - 9,492 nets given such guides, 847 kept their own; the first pass of the detailed
       route reached 30% after about 19 minutes with 156,728 violations, against about 3
       minutes and 8,958 with the global router's guides. Stopped.

Not tried yet: guides for the changed nets from a global route bounded in time, or a second
repair on the reroute's parasitics followed by a second whole reroute (about 70 minutes a
round on this top, with the risk that it undoes the repair again).
