# Blackcap-RSP

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections (the expected sequence number,
the window and up to five out-of-order byte ranges each) and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor with
up to four SACK blocks, most recent first. It is built in ASAP7 at 800 MHz as eight
identical reassembly engines (`rsp_engine`, six 256x64 SRAMs each), hardened as one
partition, under a shared top (`rsp_top`) with the dispatcher, the output arbiter and an
AXI4-Lite register block.

![Routed top, run rsp_top 13](runs/images/rsp_top_13_small.png)

The routed top of run rsp_top 13: eight square engines in two rows of four, row 1 mirrored,
the dispatcher and register block in the west strip, the output arbiter in the east strip,
552.3 x 265.1 um (2.08:1). runs/images/rsp_top_13_route.png is the larger picture.

**The top is not signed off; the engine is. No release has been made.** Run rsp_engine 10's
ECO'd engine passes the whole sign-off command (`SIGNOFF PASS`, setup +33.5 ps, hold
+3.4 ps, 7.3% hold buffers; runs/rsp_engine_10_sram_clock.rst), and a clean checkout
(commit 19d7fa0) rebuilt it with the same DEF, netlist, LEF and Liberty views. Runs
rsp_top 12 and 13 (commits 667d0c0 to a22c402) fixed run 11's input-port hold, clock-pin
slew and insertion at their causes, read the H-tree at global route as sign-off's
extraction reads it, and kept the H-tree's legs on M6. On run 13's hand-off database (its
routed base, no ECO) the sign-off command passes drc, routing, lvs, ir, clocks, setup
(+50.4 ps) and func hold at every corner, and leaves open one shift-mode input-port hold
path (-1.1 ps at FF), 13 scan-input slew pins and the aspect-ratio goal, which it cannot
judge. Flat timing meets setup (+29.9 ps) and func hold, and misses one shift-mode path by
1.6 ps; insertion (582 ps), tap spread (12.9 ps) and skew (85 ps) pass, boundary paths
(128 ps) miss (runs/rsp_top_13_htree_routes.rst).

## Targets and results

Figures come from the runs named, on the commits given in runs/index.rst. The engine's
figures are of run rsp_engine 10's ECO'd engine (whole sign-off, `SIGNOFF PASS`). The top's
figures are of the hand-off database of run rsp_top 13 (commit a22c402's flow on run
rsp_top 12's tree stage), read by the sign-off command and by the project's flat scripts
with the eight engines of run rsp_engine 10; runs/signoff.csv is recorded from it. The
testbench figures come from the top's sign-off bench, which CI runs on every landing.
"Engine" figures are of the partition alone.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 800 MHz, setup met flat at SS | engine alone +33.5 ps (run rsp_engine 10, sign-off); top +50.4 ps (sign-off); flat +29.9 ps (run rsp_top 12: +30.4 ps) | sign-off slack; scripts/signoff/flat_timing.py |
| hold met flat at FF | engine alone +3.4 ps (run rsp_engine 10, sign-off); top met in func mode at every corner (+3.7 ps at FF), -1.1 ps at FF in shift mode on one input-port path (sign-off; run rsp_top 12: -28.4 ps on 634 engine-to-arbiter paths); flat +0.1 ps at FF in func mode, -1.6 ps on one endpoint in shift mode (run rsp_top 12: -43.7 ps) | as above |
| insertion at most 600 ps (700 behind the divider) | flat: core_clk 582 ps, axi_clk 481 ps at SS (run rsp_top 11: 633 ps) | scripts/signoff/clock_insertion.py |
| skew at most 100 ps across the hierarchy | flat core_clk spread 85 ps at SS and 55 ps at FF; boundary paths 128 ps (SS) and 113 ps (FF), a miss (run rsp_top 12: 164 and 146 ps) | scripts/signoff/clock_skew.py |
| tap arrivals within 15 ps | extracted 12.9 ps (SS), 10.7 ps (FF) (run rsp_top 12, with two legs on M2: 27.8 and 27.0 ps) | scripts/signoff/tap_spread.py |
| hold buffers under 10% of cell area | engine 7.27%, top 3.37% | scripts/signoff/hold_buffers.py |
| SLVT at most 35% of cells | engine 20.1%, top 9.4% | scripts/signoff/slvt_share.py |
| static IR drop at most 3% (engine share 1.0%) | top 1.68% (VSS), engine 0.25% (run rsp_engine 10) | sign-off ir |
| no scan chain over 800 flops | engine 8 chains of 520; top 80 chains of 189 to 611, 16 of them the top's own | scripts/signoff/scan_chains.py |
| outline: engine at most 13,400 um2, top at most 150,000 um2 and 1.8 to 2.2:1, channels at most 12 um | engine 13,354 um2; top 146,426 um2, 2.08:1, channels 10.008 and 11.976 um | sign-off size and goals (die area); scripts/check_floorplan.py (ratio and channels) |
| 800 M segments/s | 800 (all eight engines); trains of eight 800; random indices 652 | top testbench, workload and trains runs |
| segment-in to ACK-out at most 20 cycles | 18 | top testbench, workload run |
| engine utilization 54% at start | 54.1% at synthesis, 59.8% routed | scripts/signoff/utilization.py |
| slew within the library's limits (320 ps at SS) | engine met; top 13 pins over at SS (worst 351.2 ps), all scan inputs' first buffers (run rsp_top 12: 17) | sign-off electrical |

## Status

| Item | State |
| --- | --- |
| specification, interface, review table, integration notes, verification plan | written (doc/); the square engine and the clock plan reviewed and recorded in doc/design_review.rst |
| protocol models (`make model`) | pass, outside CI |
| RTL of both levels, `RANGE_SLOTS` = 5 | frozen from commit ca3bd7d; the outlines drawn again without an RTL change (engine 115.56 x 115.56 um, top 552.258 x 265.14 um) |
| engine and top testbenches, mutants | pass in CI; the two engine survivors of the mutant check are caught by the engine's probe run, which CI also runs (doc/verification.rst); the top checks round-robin fairness and each engine's order |
| engine flow | run rsp_engine 10 routed and ECO'd; the whole sign-off command gives `SIGNOFF PASS` (runs/rsp_engine_10_sram_clock.rst) |
| top flow | run rsp_top 13 (global route to hand-off on run 12's tree stage), handed off without ECO (the ECO's reroute is off by default); sign-off: drc, routing, lvs, ir, clocks, setup and func hold pass; one shift-mode hold path, 13 slew pins and the aspect-ratio goal are open (signoff/pending). The default flow of HEAD has not been run from synthesis in one go |
| four-state reset simulation, scan shift simulation | `make xcheck` passes on the synthesized netlists; the scan shift simulation passed through all 80 chains of run rsp_top 11's hand-off database (`make scan-shift`'s top half, 633 s); it was not run on runs 12 and 13 |
| flat timing, insertion, skew, tap, hold-buffer, SLVT, chain and utilization scripts | run on run rsp_top 13 with run rsp_engine 10's engines: insertion, tap spread, spread across the hierarchy, hold-buffer area, SLVT, chains and utilization pass; flat hold misses one shift-mode endpoint by 1.6 ps and the boundary paths' skew misses (signoff/pending) |
| hand-off views (`make handoff`) and acceptance records (`make acceptance`) | made from run rsp_top 11's second build and run rsp_engine 10 (runs/rsp_top_11_acceptance.rst, constraints/rsp_engine.budget.sdc and the specification's budget table; 15 views, every check passed); not made again for runs 12 and 13 |
| release 1.0 | not made. A clean checkout rebuilt the engine (87 minutes, identical views) and its second make redid nothing once a stage-stamp fault was fixed (commit 19d7fa0); the top was not built there, and `signoff run --release` did not run |
| coverage in CI | engine 100% of lines and branches, top 99.7% of lines and 99.3% of branches |

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | the design: engine pipeline, memories, forwarding, queues, budgets, top units, latency, floorplan, clocking, power grid, scan |
| doc/interface.rst | ports, descriptors, reassembly rules, registers, collisions and resets, enough to verify from |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | testbench runs, protocol models, mutant survivors, weaknesses |
| doc/integration.rst | what the chip must provide and may rely on: pins, clock latency, resets, scan, power, views, known misses |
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
tests, the lock, design, bench, mutant and coverage checks at both levels, the engine's
probe run, the engine's flow through placement with the floorplan and scan check (which
also holds the top's outline to its ratio and channel widths), and the early sign-off runs
of the placed engine and the synthesized top.

## Make targets

| Target | Does |
| --- | --- |
| `rsp_engine-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-abstract` | engine flow by stage, restarting from the saved stage; `-eco` is the closing ECO on the routed database; `rsp_engine-build` runs them all |
| `rsp_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-handoff` | top flow by stage; `-eco` is the closing ECO on the routed database, `-handoff` reads it again against the engine's abstract and writes the GDS |
| `rsp_top-images`, `rsp_top-images-final` | pictures of the top after its clock tree and routed |
| `signoff` | the sign-off command at both levels, then the project's own scripts (build/signoff/summary.txt) |
| `handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) and their manifest in build/handoff (doc/integration.rst, Views) |
| `bench-engine`, `bench-top` | lock, design and bench checks of one level |
| `xcheck`, `scan-shift` | four-state reset simulation, scan shift simulation |
| `model` | the Murphi models |
| `acceptance`, `acceptance-budgets` | acceptance record of a top run (tap arrivals, engine clock pins, boundary slack, flat) and the engine's port budgets checked against it; `-budgets` writes the budget SDC and the specification's budget table again from the same sessions |

A flow stage runs only when what it reads has changed. Each stage target (synthesis to
final at both levels, the closing ECOs, the engine's abstract and the top's hand-off
database) goes through scripts/stage_inputs.py, which hashes the stage's inputs: the RTL and
constraints, every hook script together with the files it sources, the settings from
config.mk and the make command line that reach that stage, and the results of the stage
before. The stage runs when that digest differs from the stamp saved beside its results
(`cts.stamp`, for example), and the results of every later stage that read the old ones are
then removed. File dates play no part, so a fresh checkout over an existing build folder
redoes nothing, while a changed hook redoes its stage and the stages after it. `make -n`
with a stage target tells which stages would run and why. A missing input stops the stage
with an error. Removing a stamp makes its stage run again, and results built before the
stamps existed have none, so their stages run once more.
