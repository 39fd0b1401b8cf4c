# Blackcap-RSP

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections (the expected sequence number,
the window and up to five out-of-order byte ranges each) and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor with
up to four SACK blocks, most recent first. It is built in ASAP7 at 800 MHz as eight
identical reassembly engines (`rsp_engine`, six 256x64 SRAMs each), hardened as one
partition, under a shared top (`rsp_top`) with the dispatcher, the output arbiter and an
AXI4-Lite register block.

![Routed top, release 1.6](runs/images/rsp_top_24_route.png)

The routed top of release 1.6 (run rsp_top 24): eight square engines in two rows of four, row
1 mirrored, the dispatcher and register block in the west strip, the output arbiter in the
east strip, 552.3 x 265.1 um (2.08:1).

**The current release is 1.6 (commit bfe1d11, run rsp_top 24).** Both levels give
`SIGNOFF PASS` on it, with power and static IR drop judged at SS, the corner of the targets:
the top's drop is 1.32% on VDD and 1.38% on VSS against its 2.0% share, and the engine's 0.27%
and 0.18% against 1.0% (runs/rsp_top_24_release_1_6.rst). Release 1.6 builds the top with M8
straps in groups of four (commit 0dcf411, runs/rsp_top_23_grid_groups.rst), the clock tree
scripts that pad and trim the top's boundary registers (runs/rsp_top_21_boundary_skew.rst) and
a long-wire guard at global route; the engine is release 1.3's. One target of the
specification is still missed, and `make signoff` lists it as a pending row: skew across the
hierarchy reads 104.9 ps at SS and 109.9 ps at FF at worst against 100 ps, on
`u_cfg_bridge.cfg_req_data[29]` into an engine's `u_config/cmd_data[29]`, with 63 paths over
the limit at SS and 721 at FF (release 1.3: 135.4 ps at SS, 94.9 ps at FF). The engine's
port budgets (constraints/rsp_engine.budget.sdc) are written from release 1.6's flat timing
(commit 62e6364, runs/rsp_top_25_budgets.rst), and `make acceptance` passes its port-budget
check on release 1.6 and on its leakage ECO; the engine timed alone against them misses hold at
FF by up to 4.9 ps, within the 25 ps hold margin that the budgets carry (Status below). Release 1.3 (commit b32595e) misses the top's
share of the IR drop at SS (2.07% on VSS, run rsp_top 23).

## Releases

| Release | Commit | Build | Sign-off | Record |
| --- | --- | --- | --- | --- |
| 1.0 | e4ee431 | clean checkout, runs rsp_engine 10 and rsp_top 15 | engine signed off; top missed insertion (624 ps) | runs/rsp_top_15_release.rst |
| 1.1 | 1c449a5 | clean checkout, run rsp_top 17 | engine signed off; top open on the aspect-ratio goal and flat hold (-4.0 ps) | runs/rsp_top_17_release.rst |
| 1.2 | 9c5d132 | clean checkout, run rsp_top 18 | engine signed off; top open on the aspect-ratio goal only (a misstated limit) | runs/rsp_top_18_release.rst |
| 1.3 | b32595e | release 1.2's build | both levels `SIGNOFF PASS` with `--release` runs; since commit f2f63c6 the skew script fails it (135.4 ps), and since commit 1098571 the top fails `ir` at SS (2.07%) | runs/rsp_top_18_release_1_3.rst |
| 1.4 | ea71cd8 | leakage ECO on release 1.3 (runs rsp_engine 11, rsp_top 19) | leakage configurations `SIGNOFF OPEN` on both 60% goals; acceptance failed its port budgets | runs/rsp_top_19_leakage.rst |
| 1.5 | 805a6b7 | leakage ECO, second build (runs rsp_engine 12, rsp_top 20) | top's leakage goal met, engine's open (its SRAMs); acceptance passes | runs/rsp_top_20_leakage.rst |
| 1.6 | bfe1d11 | empty build folder, run rsp_top 24 (engine equal to release 1.3's), with the leakage ECO on it | both levels `SIGNOFF PASS`, IR drop judged at SS; `make signoff` open on boundary skew (104.9 ps at SS, 109.9 ps at FF); leakage configurations open on the engine's leakage goal only; acceptance passes with the budgets written from it (commit 62e6364) and the leakage ECO built again against them (run rsp_top 25) | runs/rsp_top_24_release_1_6.rst, runs/rsp_top_25_budgets.rst |

Releases 1.4 and 1.5 are the leakage ECO on release 1.3's routed databases. `make handoff`
delivers the build of the checkout (release 1.6 at bfe1d11), and
`make handoff RSP_HANDOFF_DATABASE=leakage` the leakage ECO's on it. The ECO swaps cells to
slower thresholds in place, held to the engine's port budgets: on release 1.6 (run rsp_top
25, commit 62e6364) 17,753 top cells (leakage of the top's own cells 0.5900 mW at SS, against
the goal of 0.6463 mW, 60% of release 1.3's 1.0772 mW), and in the engine, which release 1.6
leaves as release 1.3's, the 10,633 cells of release 1.5 (1.4111 to 1.0500 mW at SS). The engine's 60% goal is out of reach: at SS its six SRAMs and the clock
tree's SLVT buffers, which the ECO keeps, leak 68% of its release figure (signoff/pending).

## Targets and results

Every figure comes from release 1.6 (commit bfe1d11, run rsp_top 24: both levels built by
`make` from an empty build folder), read by the sign-off command at both levels and the
project's flat scripts with the eight engines of the same build, as `make signoff` runs them
(runs/rsp_top_24_release_1_6.rst); the leakage ECO's come from run rsp_top 25 (commit 62e6364,
runs/rsp_top_25_budgets.rst). Power and static IR drop are judged at SS; the TT figures
beside them are `make power-tt`'s on the same databases and judge nothing. runs/signoff.csv
holds the top's rows from that run (`signoff run --record`) and its `-leakage` rows from run
rsp_top 25; the engine's rows stand from release 1.3, which the rebuilt engine
equals (its record check, 17 of 17). "Engine" figures are of the partition alone.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 800 MHz, setup met flat at SS | engine +33.5 ps; top +49.5 ps; flat +33.5 ps | sign-off slack; scripts/signoff/flat_timing.py |
| hold met flat at FF | engine +3.4 ps; top +5.7 ps in func and shift mode; flat +3.0 ps (shift) and +3.4 ps (func) | as above |
| insertion at most 600 ps (700 behind the divider) | flat core_clk 588 ps at SS, 430 ps at FF; axi_clk 523 ps at SS | scripts/signoff/clock_insertion.py |
| skew at most 100 ps across the hierarchy | flat core_clk spread 71 ps at SS and 72 ps at FF; boundary paths (the worst into each endpoint) 104.9 ps at SS and 109.9 ps at FF at worst, on `u_cfg_bridge.cfg_req_data[29]` into `u_engine_7/u_config/cmd_data[29]` (`u_engine_3` at FF), with 63 of 5,988 paths over 100 ps at SS and 721 at FF: **missed**, pending | scripts/signoff/clock_skew.py |
| tap arrivals within 15 ps | 7.2 ps (SS), 7.5 ps (FF) | scripts/signoff/tap_spread.py |
| hold buffers under 10% of cell area | engine 7.27%, top 5.59% | scripts/signoff/hold_buffers.py |
| SLVT at most 35% of cells | engine 20.1%, top 8.6% | scripts/signoff/slvt_share.py |
| static IR drop at most 3% at SS (top share 2.0%, engine 1.0%) | top 1.32% on VDD and 1.38% on VSS at SS (1.07% and 1.11% at TT); engine 0.27% and 0.18% at SS (0.25% and 0.17% at TT); leakage ECO on release 1.6: top 1.29% and 1.35% at SS (1.05% and 1.10% at TT), engine 0.27% and 0.18% | sign-off ir at SS, runs rsp_top 24 and 25 (leakage ECO); `make power-tt` (TT) |
| no scan chain over 800 flops | engine 8 chains of 520; top 80 chains of 189 to 611, 16 of them the top's own | scripts/signoff/scan_chains.py |
| outline: engine at most 13,400 um2, top at most 150,000 um2 and 1.8 to 2.2:1, channels at most 12 um | engine 13,354 um2; top 146,426 um2, 2.08:1, channels 10.008 and 11.976 um | sign-off size and goals (die area); scripts/check_floorplan.py (ratio and channels) |
| 800 M segments/s | 800 (all eight engines); trains of eight 800; random indices 652 | top testbench, workload and trains runs |
| segment-in to ACK-out at most 20 cycles | 18 | top testbench, workload run |
| engine utilization 54% at start | 54.1% at synthesis, 59.8% routed | scripts/signoff/utilization.py |
| slew and capacitance within the library's limits | met at both levels, every corner and mode | sign-off electrical |

The boundary skew is the clock's share of each path's slack (doc/verification.rst). The
script judges the worst path into every boundary endpoint of each check. On release 1.6 the
paths over 100 ps run from the top's configuration bridge into the engines' configuration
registers and from engines 2 and 3 into the output arbiter at SS (up to 102.8 ps on the
latter), and from the bridge and the dispatcher into every engine at FF. Release 1.3 read
135.4 ps at SS (94.9 ps at FF) at worst, on `u_engine_2/u_output_queue/result_free` into
`u_out_arbiter/g_engine[2].beat_first`; with the top's tree scripts, which pad and trim the
top's registers into their windows (runs/rsp_top_21_boundary_skew.rst), that path reads
90.8 ps at SS. Of a boundary
path's skew, up to 95 ps at SS is the uncertainty and the derates beyond the H-tree root,
which leaves a few ps for the registers' difference (doc/specification.rst, Skew across the
boundary). Until commit a3abf3b the figure was OpenSTA's own `clk_skew`, which on hold paths
counts the reconvergence credit against the path.

## Status

| Item | State |
| --- | --- |
| specification, interface, review table, integration notes, verification plan | written (doc/); the square engine and the clock plan reviewed and recorded in doc/design_review.rst |
| protocol models (`make model`) | pass, outside CI |
| RTL of both levels, `RANGE_SLOTS` = 5 | frozen from commit ca3bd7d; the outlines drawn again without an RTL change (engine 115.56 x 115.56 um, top 552.258 x 265.14 um) |
| engine and top testbenches, mutants | pass in CI; the two engine survivors of the mutant check are caught by the engine's probe run, which CI also runs (doc/verification.rst); the top checks round-robin fairness and each engine's order |
| engine flow | run rsp_engine 10, rebuilt identically for releases 1.0, 1.1 and 1.2, standing for 1.3, and rebuilt again for release 1.6 (run rsp_top 24), which sign-off's record check finds equal to it; `SIGNOFF PASS` |
| top flow | run rsp_top 24 (release 1.6): M8 straps in groups of four, the boundary registers padded and trimmed in the clock tree, the long-wire guard at global route (tie nets left alone since commit bfe1d11), the closing ECO's boundary trim and threshold steps; `SIGNOFF PASS` with power and IR drop at SS |
| four-state reset simulation, scan shift simulation | `make xcheck` passes on release 1.6's synthesized netlists and `make scan-shift` on its databases (all 8 engine chains and 80 top chains), run rsp_top 24 |
| flat timing, insertion, skew, tap, hold-buffer, SLVT, chain and utilization scripts | run on release 1.6 (run rsp_top 24): all pass but skew (104.9 ps at SS, 109.9 ps at FF, pending), `SIGNOFF SUMMARY OPEN` |
| hand-off views (`make handoff`) and acceptance records (`make acceptance`) | made from release 1.6 (15 views, every check passed; runs/rsp_top_24_acceptance.rst, and runs/rsp_top_25_acceptance.rst for the leakage ECO). The engine's port budgets are written from release 1.6's flat timing, with 5 ps on each `-max` for the leakage configuration (commit 62e6364); the port-budget check passes on release 1.6 (least margin 5.1 ps) and on its leakage ECO (2.7 ps). **The engine timed alone against its budget SDC misses hold at FF**: 4.9 ps on `res_data[46]`, 1.1 and 2.1 ps on `scan_in[6]`, within the budgets' 25 ps hold margin; flat hold across the boundary keeps +19.5 ps. A closing-ECO step with hold buffers at the seven pins that cause them did not route in its trial (runs/rsp_top_25_budgets.rst) |
| boundary skew | the top's tree scripts pad and trim its boundary registers into their windows (commits eba5f0c to 445bbcd, runs/rsp_top_21_boundary_skew.rst); on release 1.6 release 1.3's worst path reads 90.8 ps at SS (was 135.4), and 63 paths at SS and 721 at FF are over 100 ps, at worst 104.9 ps (SS) and 109.9 ps (FF) from the configuration bridge into the engines: missed, pending |
| power and static IR drop at SS | sign-off judges both at SS at both levels and in the leakage configurations (commit 1098571), `make power-tt` gives TT figures beside them; release 1.6 passes at both levels (top 1.38% on VSS against 2.0%, run rsp_top 24), and so does its leakage ECO (top 1.35% on VSS), whose configurations stay open on the engine's leakage goal alone; release 1.3's top fails at SS (2.07% on VSS, run rsp_top 23) |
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

`.ci/run` calls it on a clean checkout. It runs the tests under tests/ (the reference
model and the project's own scripts), the lock, design, bench, mutant and coverage checks
at both levels, the engine's probe run, the engine's flow through placement with the
floorplan and scan check (which also holds the top's outline to its ratio and channel
widths), the top's synthesis, and the early sign-off runs of the placed engine and the
synthesized top.

## Make targets

| Target | Does |
| --- | --- |
| `rsp_engine-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-abstract` | engine flow by stage, restarting from the saved stage; `-eco` is the closing ECO on the routed database; `rsp_engine-build` runs them all |
| `rsp_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco`, `-handoff` | top flow by stage; `-eco` is the closing ECO on the routed database (by default a copy of it with the threshold step, `RSP_TOP_ECO_THRESHOLD` = 1) and ends with `-handoff`, which reads it again against the engine's abstract and writes the GDS; `rsp_top-build` runs them all |
| `rsp_top-images`, `rsp_top-images-final` | pictures of the top after its clock tree and routed |
| `rsp_top-tree-views` | the top's netlist and estimated parasitics at its tree stage (or at global route, `RSP_TOP_TREE_VIEWS_STAGE=5_1_grt`) in build/rsp_top/tree_views, for flat trial sessions (`scripts/signoff/flat_sta.py`, with `--extra scripts/signoff/boundary_clocks.tcl` and `scripts/signoff/boundary_skew.py` for the boundary paths by group) |
| `signoff` | builds both levels first (`rsp_engine-build`, `rsp_top-build`), then runs the sign-off command at both levels and the project's own scripts (build/signoff/summary.txt); the four-state and scan shift simulations are separate targets |
| `handoff` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) and their manifest in build/handoff (doc/integration.rst, Views) |
| `bench-engine`, `bench-top` | lock, design and bench checks of one level |
| `xcheck`, `scan-shift` | four-state reset simulation, scan shift simulation |
| `model` | the Murphi models |
| `acceptance`, `acceptance-budgets` | acceptance record of a top run (tap arrivals, engine clock pins, boundary slack, flat, and the engine's slack against its budget SDC) and the engine's port budgets checked against it; `-budgets` writes the budget SDC and the specification's budget table again from the same sessions |
| `engine-budgets` | the signed-off engine timed alone against its budget SDC at SS and FF in both modes (build/acceptance/engine_budgets); `make acceptance` runs it first |
| `rsp_engine-leakage`, `rsp_top-leakage` | the leakage ECO of each level on the release's routed database (variant `leakage`, flow/leakage_eco.tcl): cells with setup to spare, registers included (`RSP_ENGINE_LEAKAGE_FLOPS`, `RSP_TOP_LEAKAGE_FLOPS`), move to a slower threshold with every placement and wire kept; the engine's step also writes its views in build/rsp_engine/abstract_leakage, and the top's is timed and streamed with them and held to the engine's port budgets |
| `leakage`, `signoff-leakage` | both levels' release builds and then their leakage ECOs; `signoff-leakage` adds the sign-off command on `signoff/rsp_engine-leakage.toml` and `signoff/rsp_top-leakage.toml` and the project's scripts on the ECO's databases (build/signoff/summary-leakage.txt) |
| `power-tt` | power and static IR drop at TT (`-D power=TT`) of the release and of the leakage ECO at both levels, beside sign-off's SS figures (build/signoff/power_tt); `make -j4 power-tt` runs the four at once |

With `RSP_HANDOFF_DATABASE=leakage`, `make handoff` delivers the leakage ECO's databases and
engine views, and with `ACCEPTANCE_DATABASE=leakage` `make acceptance` records the ECO's top
(flat sessions in build/acceptance/flat-leakage). `SCAN_FINAL=leakage make scan-shift` and
`XCHECK_ENGINE_NETLIST`, `XCHECK_TOP_NETLIST` run the simulations on other netlists.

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
