# Blackcap-RSP

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections (the expected sequence number,
the window and up to five out-of-order byte ranges each) and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor with
up to four SACK blocks, most recent first. It is built in ASAP7 at 800 MHz as eight
identical reassembly engines (`rsp_engine`, six 256x64 SRAMs each), hardened as one
partition, under a shared top (`rsp_top`) with the dispatcher, the output arbiter and an
AXI4-Lite register block.

![Placed top, run rsp_top 01](runs/images/rsp_top_place.png)

The placed top (run rsp_top 01, before the channel and east strip were widened): eight engines in two rows of four, row 1 mirrored, the
dispatcher and register block in the west strip, the output arbiter in the east strip and
only buffers in the channels. runs/images/rsp_engine_route.png shows the routed engine.

**The design is not signed off.** The engine partition alone gives `SIGNOFF PASS` after
its closing ECO (run rsp_engine 07, run again whole in this session with the same verdict).
The top has been routed to GDS once, as a trial of its tree-stage database without the
repair that follows the tree (run rsp_top 06), and the whole sign-off command ran on that
trial in both modes: 21 checks pass, and structure, macros, grid, ir, drc, slack, clocks,
electrical and record fail (runs/rsp_top_06_trial_route.rst). Each failure but drc and the
timing ones led to a change in the top's closing ECO (`make rsp_top-eco`) or its hand-off
database (`make rsp_top-handoff`). The flow's own route with repair (run rsp_top 07) is
routed, but its ECO was stopped in an incremental global route that did not finish in two
hours, so the top that `make signoff` reads has no sign-off run yet. Flat figures across both levels exist only for the trial route:
insertion (812 ps), skew (118 ps) and tap spread (17.3 ps) all miss there. The RTL is frozen
(doc/specification.rst, RTL freeze).

![Routed top, trial run rsp_top 06](runs/images/rsp_top_06_trial_route.png)

## Targets and results

Figures come from the runs named, on the commits given in runs/index.rst. The top's
sign-off figures are of the trial route of run rsp_top 06 (commit 95d10f4), which had no
repair after its clock tree, so its timing and slew misses are expected there; the testbench
figures come from commit f3cd542 and the top's sign-off bench of run rsp_top 06 (CI runs
them on every landing). "Engine" figures are of the partition alone.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 800 MHz, setup met flat at SS | engine alone +8.0 ps; flat on the top's trial route -287.9 ps (unrepaired; the ECO's repair read +10.4 ps on run rsp_top 07 before its reroute) | sign-off, runs rsp_engine 07 and rsp_top 06; run rsp_top 07 ECO log |
| hold met flat at FF | engine alone +8.9 ps; flat on the top's trial route -96.6 ps (unrepaired; +4.0 ps after the ECO's repair of run rsp_top 07, before its reroute) | as above |
| insertion at most 600 ps (700 behind the divider) | flat on the trial route: core_clk 811.5 ps, axi_clk 697.7 ps at SS (missed; the tree stage had estimated 624 to 669 ps) | run rsp_top 06, scripts/signoff/clock_insertion.py |
| skew at most 100 ps across the hierarchy | engine alone 59 ps; flat on the trial route 117.6 ps at SS, 121.9 ps at FF (missed) | run rsp_engine 07; run rsp_top 06 |
| tap arrivals within 15 ps | extracted on the trial route 17.3 ps (SS), 16.9 ps (FF) (missed; estimate at the tree stage 8.0 and 3.9) | run rsp_top 06 |
| hold buffers under 10% of cell area | engine 9.20% (4,599 buffers); top 13.17% on the trial route (missed) | run rsp_engine 07; run rsp_top 06 |
| SLVT at most 35% of cells | engine 17.8%; top 0% on the trial route | run rsp_top 06, scripts/signoff/slvt_share.py |
| static IR drop at most 3% (engine share 1.0%) | engine 0.11%; top not measured (74 clock pad buffers had no supply on the trial route) | sign-off ir, runs rsp_engine 07 and rsp_top 06 |
| no scan chain over 800 flops | engine 8 chains of 520; top 80 chains of 520 to 585, 16 of them the top's own | scripts/signoff/scan_chains.py on run rsp_top 06 |
| 800 M segments/s | 800 (all eight engines); trains of eight 800; random indices 652 | top testbench, workload and trains runs |
| segment-in to ACK-out at most 20 cycles | 18 | top testbench, workload run |
| engine utilization 54% at start | 54.2% at synthesis | run rsp_engine 01 |

## Status

| Item | State |
| --- | --- |
| specification, interface, review table, integration notes, verification plan | written (doc/) |
| protocol models (`make model`) | pass, outside CI |
| RTL of both levels, `RANGE_SLOTS` = 5 | frozen from commit ca3bd7d (engine 127.224 x 104.76 um, top 598.914 x 249.75 um) |
| engine and top testbenches, mutants | pass in CI; two engine survivors listed in doc/verification.rst |
| engine flow | routed to GDS, closing ECO (`make rsp_engine-eco`), whole sign-off `SIGNOFF PASS` (run rsp_engine 07); views rewritten from the ECO'd database |
| top flow | trial route of the tree-stage database to GDS, whole sign-off FAIL (run rsp_top 06); the flow's own route with global-route repair (623 hold buffers at 4 ps, 1,899 slew buffers) routed with 0 violations (run rsp_top 07), its closing ECO (128 clock leaf splits, 4,790 hold buffers, setup +10.4 ps) stopped after two hours in its incremental global route; hand-off database against the delivered abstract written by `make rsp_top-handoff` |
| four-state reset simulation, scan shift simulation | pass on the netlists (`make xcheck`, `make scan-shift`) |
| flat timing, insertion, skew, tap, hold-buffer, SLVT, chain and utilization scripts | written (`make signoff`, scripts/signoff/), each seen to fail on a bad input; run on the trial route of run rsp_top 06 after the two levels' SPEF were stitched into one (scripts/signoff/stitch_spef.py) |
| coverage in CI | engine 100% of lines and branches, top 99.7% of lines and 99.3% of branches |
| RTL freeze | declared |

The top is 598.9 x 249.8 um (2.4:1), wider than the planned 2:1, because six SRAMs set
the engine's width, and its central channel (18 um) and east strip (40 um) were widened after
the first global route (doc/specification.rst, Floorplan).

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | the design: engine pipeline, memories, forwarding, queues, budgets, top units, latency, floorplan, clocking, power grid, scan |
| doc/interface.rst | ports, descriptors, reassembly rules, registers, collisions and resets, enough to verify from |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | testbench runs, protocol models, mutant survivors, weaknesses |
| doc/integration.rst | what the chip must provide: clocks, resets, scan, power, views |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off (only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest (installed by
`.ci/run` when missing), and rumur for the protocol models (Debian package `rumur`, outside
CI).

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the model's and the sign-off scripts'
tests, the lock, design, bench, mutant and coverage checks at both levels, the engine's flow through placement with the floorplan
and scan check, and the early sign-off runs of the placed engine and the synthesized top.

## Make targets

| Target | Does |
| --- | --- |
| `rsp_engine-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-abstract` | engine flow by stage, restarting from the saved stage; `-eco` is the closing ECO on the routed database |
| `rsp_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-handoff` | top flow by stage; `-eco` is the closing ECO on the routed database, `-handoff` reads it again against the engine's abstract and writes the GDS |
| `rsp_top-images`, `rsp_top-images-final` | pictures of the top after its clock tree and routed |
| `signoff` | the sign-off command at both levels, then the project's own scripts (build/signoff/summary.txt) |
| `bench-engine`, `bench-top` | lock, design and bench checks of one level |
| `xcheck`, `scan-shift` | four-state reset simulation, scan shift simulation |
| `model` | the Murphi models |
