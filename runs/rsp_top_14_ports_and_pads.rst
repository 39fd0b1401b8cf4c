Top 14: port buffers, branch pads and the shift-mode session
=============================================================

Run rsp_top 13 left three misses at sign-off (13 scan-input slew pins, one shift-mode hold
path) and one in the flat scripts (boundary skew). This run built the top from synthesis to
hand-off (variant r14, 8 threads) with three changes:

* input port buffers more than 20 um from their pins moved halfway to their loads after
  global placement (commit 31e85df);
* branch pads kept only where the measured arrival comes nearer the latest branch, and no
  pads ahead of the arbiter's beat gates (commit 115c16d; the tree stage read these
  scripts as committed there);
* a third hold session at global route, in shift mode at FF, with every functional input
  15 ps early (commit 31e85df).

Commands
--------

::

   for stage in place cts grt route final eco; do make rsp_top-$stage RSP_TOP_VARIANT=r14; done
   make rsp_top-images-final RSP_TOP_VARIANT=r14
   signoff run signoff/rsp_top.toml -D handoff=r14_eco --out build/signoff/rsp_top_r14
   # the flat scripts on build/signoff/rsp_top_r14 with run rsp_engine 10's engine

Stage times: placement 550 s, tree stage 182 s, global route with its three hold sessions
1,802 s, detailed route 1,506 s (0 violations), final 232 s, hand-off 209 s; sign-off
1,257 s.

What the changes did
--------------------

Placement moved 115 input port buffers, the farthest 136.5 um from its pin
(``FLW-0995``). The scan inputs' buffers now stand in the vertical channels at y = 196 um,
eight to a channel. None of the scan inputs is over the slew limit at sign-off.

The tree stage put 26 pads ahead of 49 branches (run 12: 31) and none ahead of a beat gate.
The beat registers came 2 to 10 ps ahead of the top's mean at SS on the stage's estimate.
The boundary skew did not follow: engine 6's result registers into its beat registers read
122.8 ps at SS and 115.6 ps at FF, flat. On that path the launch clock arrives at
517.4 ps and the capture clock at 604.7 ps (SS, with derating), the reconvergence credit is
25.5 ps, and the uncommon clock paths from the H-tree root are about 340 and 400 ps long,
so the 5% derating alone parts them by about 37 ps.

The shift-mode session found 16 endpoints under 8 ps and changed 5 cells, but sign-off
still read 6 shift-mode endpoints at FF under 0 (worst -4.9 ps, ``s_axi_wdata[26]`` to
``cmd_seq[26]``). A probe on run 13's global route showed why: with ``scan_en`` held at 1
the flow's timer finds no path to a scan flop's D pin, so the session never saw these
paths, while sign-off's timer checks them. With ``scan_en`` left free the same probe reads
run 13's miss (``s_axi_wdata[11]``) at +3.7 ps. The margin on every input also cost 25 ps
of functional setup on ``dlv_out_ready``, whose budget is tight.

Two new slew misses: ``u_out_arbiter/g_engine[1].u_beat_gate.u_icg/ENA`` (351 ps at SS,
325 ps at TT) and ``_33338_/B`` (322 ps), on one net whose driver stands 120 um from its
loads. The global route's slew repair had cleared it on its own estimate, and the
incremental route and legal placement after that repair lengthened it (399 ps on the
estimate after the hold sessions).

The H-tree's root and trunk took long detours on M7 (root 129.8 um, run 13: 33.7 um; trunk
stages 98.6 and 88.8 um, run 13: 25.3 and 13.8 um), already in the global route's guides:
the west half of ``clk_root`` runs on M6 at y = 188 um over engines 4 and 5, where run 13's
ran at y = 146 um. Every tap came about 35 ps later than in run 13, so flat insertion rose to
624 ps and the tap spread to 15.1 ps at SS. The global router needed 12 extra iterations
against run 13's 6. Two global-route probes with a script of their own (not the stage's
settings) compared the scan-input buffers where this run placed them with the buffers put
back beside their loads; they needed 40 and 10 extra iterations, and neither reproduced the
detour. Two later probes ran the stage itself (``do-5_1_grt`` with its repair skipped) on
this run's tree stage, one as it stood and one with the 80 scan-input buffers moved back
beside their loads and legalized. As it stood, ``clk_root``'s guide went up M7 at
x = 140 um to y = 188 um and ran on M6 there, as in this run; with the buffers moved back it
ran on M6 at y = 133 to 147 um, along the central channel. The buffers' new place, eight to a
vertical channel at y = 196 um, is therefore what pushed the H-tree's root off the channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - sign-off setup, func SS
     - +50.4 ps
     - +42.1 ps
   * - sign-off hold, func FF
     - +3.7 ps
     - +1.5 ps
   * - sign-off hold, shift FF
     - -1.1 ps (1 endpoint)
     - -4.9 ps (6 endpoints)
   * - slew pins over 320 ps at SS
     - 13 (scan inputs)
     - 2 (one beat-gate enable net)
   * - flat setup / hold
     - +29.9 / -1.6 ps
     - +17.1 / -4.3 ps
   * - flat insertion, core_clk SS
     - 582 ps
     - 624 ps
   * - tap spread SS / FF
     - 12.9 / 10.7 ps
     - 15.1 / 11.7 ps
   * - skew spread SS / FF; boundary SS / FF
     - 85 / 55; 128 / 113 ps
     - 90 / 56; 123 / 116 ps
   * - hold buffers, top
     - 3.37%
     - 3.12%

Sign-off verdict: ``SIGNOFF OPEN rsp_top (not signed off): 27 passed; open: slack,
electrical, goals``. drc, routing, lvs, ir (1.68%) and clocks pass.

Fixes that followed (commit ac219bf): the shift session leaves ``scan_en`` free and keeps
the 15 ps margin on the AXI inputs alone (69 endpoints and 47 buffers on run 13's global
route), and the slow session runs the slew repair once more (on this run's global route it
cleared both pins with 16 cells). Nothing was done about the H-tree's detours in this
session.

.. image:: images/rsp_top_14_route.png
