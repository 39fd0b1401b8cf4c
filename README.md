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
its closing ECO (run rsp_engine 07). The top has its clock tree (the scripted trunk and
H-tree to nine taps) on a widened floorplan, and since run rsp_top 05 its global route
finishes without overflow: the top now routes against a routing view of the engine whose
M5 obstruction is cut to edge bands, with a top-level M5 blockage over each engine's
interior, because the global router halved M6 over the abstract's whole-area M5
obstruction. The top has no detailed route, GDS or sign-off run yet, and no figure across
both levels has been measured. The RTL is frozen (doc/specification.rst, RTL freeze).

![Top after its clock tree, run rsp_top 05](runs/images/rsp_top_cts.png)

## Targets and results

Figures come from the runs named, on the commits given in runs/index.rst (this table was
brought to them at commit 367c44c and its successor, and the top's tree-stage figures to run rsp_top 05 at commit 8c8902d); the testbench figures come from commit f3cd542 (CI runs them on every landing). "Engine" figures
are of the partition alone; flat figures across both levels have not been measured yet.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 800 MHz, setup met flat at SS | engine alone +8.0 ps; top +11.5 ps at its tree stage (placement parasitics); flat not run | sign-off, run rsp_engine 07; run rsp_top 02 |
| hold met flat at FF | engine alone +8.9 ps; top +3.5 ps at its tree stage; flat not run | sign-off, run rsp_engine 07; run rsp_top 05 |
| insertion at most 600 ps (700 behind the divider) | estimate at the tree stage: top registers 624 to 669 ps (run rsp_top 05; 623 to 664 in run rsp_top 02), engine registers about 610 to 685 ps at SS (missed); extracted figure not measured | run rsp_top 02 |
| skew at most 100 ps across the hierarchy | engine alone 59 ps; estimate at the tree stage about 75 ps across both levels; extracted figure not measured | run rsp_engine 07; run rsp_top 02 |
| tap arrivals within 15 ps | estimate at the tree stage 8.0 ps (SS), 3.9 ps (FF); extracted figure not measured | run rsp_top 02 |
| hold buffers under 10% of cell area | engine 9.2% (4,599 buffers); top not routed | run rsp_engine 07 |
| SLVT at most 35% of cells | engine 17.7% (4,708 of 26,550); top 0% | run rsp_engine 04 final database; top placement report |
| static IR drop at most 3% (engine share 1.0%) | engine 0.11% | sign-off ir, run rsp_engine 07 |
| no scan chain over 800 flops | engine 8 chains of 520; top's own 16 chains of 584 to 585 | run rsp_engine 04 and scan shift simulation; top placement |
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
| top flow | placed on the widened floorplan, clock tree built and repaired (setup +15.9 ps at SS, hold +3.5 ps at FF, placement parasitics, 3,922 hold buffers); global route without overflow after 28 extra iterations (run rsp_top 05, commit 8c8902d); the stage's repair on global-route parasitics (1,899 slew buffers, setup -126 to +13.5 ps, hold repair of 3,403 endpoints) was still running at the stop, so no global-routed database was saved; detailed routing, GDS and sign-off open |
| four-state reset simulation, scan shift simulation | pass on the netlists (`make xcheck`, `make scan-shift`) |
| flat timing, insertion, skew, tap, hold-buffer, SLVT, chain and utilization scripts | written (`make signoff`, scripts/signoff/), each seen to fail on a bad input; run on the engine, not yet on a routed top |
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
| `rsp_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final` | top flow by stage |
| `signoff` | the sign-off command at both levels, then the project's own scripts (build/signoff/summary.txt) |
| `bench-engine`, `bench-top` | lock, design and bench checks of one level |
| `xcheck`, `scan-shift` | four-state reset simulation, scan shift simulation |
| `model` | the Murphi models |
