# Blackcap-RSP

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections (the expected sequence number,
the window and up to five out-of-order byte ranges each) and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor with
up to four SACK blocks, most recent first. It is built in ASAP7 at 800 MHz as eight
identical reassembly engines (`rsp_engine`, six 256x64 SRAMs each), hardened as one
partition, under a shared top (`rsp_top`) with the dispatcher, the output arbiter and an
AXI4-Lite register block.

![Routed top, release 1.3](runs/images/rsp_top_18_small.png)

The routed top of release 1.3 (run rsp_top 18): eight square engines in two rows of four, row
1 mirrored, the dispatcher and register block in the west strip, the output arbiter in the
east strip, 552.3 x 265.1 um (2.08:1). runs/images/rsp_top_18_route.png is the larger picture.

**The handed-off release is 1.3 (commit b32595e), and it is not signed off.** Two targets of
the specification are missed. Its top misses its share of the static IR drop at SS, the corner
of the targets, at which sign-off judges it since commit 1098571: VSS reads 2.07% against 2.0%
(run rsp_top 23), so sign-off's `ir` check fails the top (the engine passes at SS; at TT, where
sign-off read the drop before, both levels gave `SIGNOFF PASS`). And skew across the hierarchy
reads 135.4 ps at SS on `u_engine_2/u_output_queue/result_free` into
`u_out_arbiter/g_engine[2].beat_first`, against 100 ps, which `make signoff` lists as a pending
row. **Release 1.6, which is to fix both, is not built yet.** The grid fix is in the top's power
grid script (commit 0dcf411, runs/rsp_top_23_grid_groups.rst): with M8 straps in groups of four,
sign-off's `ir` check passes a routed top at 1.38% on VSS and 1.32% on VDD, on a database whose
build stopped in its global-route stage and was routed by hand (no closing ECO).
The skew fix is in the top's clock tree scripts (runs/rsp_top_21_boundary_skew.rst): the engine's
view gives each port's register arrivals, and the top pads and trims its own registers into
the windows that the limit leaves. On a development build of the top from its tree stage (run
rsp_top 21, at commit 445bbcd) flat sessions read 98.5 ps at SS and 86.7 ps at FF, with flat
setup +30.9 ps, hold +3.4 ps, insertion 578 ps and tap spread 4.7 ps, on the sign-off command's
extraction as on the flow's; that build's closing ECO stopped on one data net over its slew limit
(365 ps against 320 at SS), which the sign-off command fails too, so it is no candidate.

## Releases

| Release | Commit | Build | Sign-off | Record |
| --- | --- | --- | --- | --- |
| 1.0 | e4ee431 | clean checkout, runs rsp_engine 10 and rsp_top 15 | engine signed off; top missed insertion (624 ps) | runs/rsp_top_15_release.rst |
| 1.1 | 1c449a5 | clean checkout, run rsp_top 17 | engine signed off; top open on the aspect-ratio goal and flat hold (-4.0 ps) | runs/rsp_top_17_release.rst |
| 1.2 | 9c5d132 | clean checkout, run rsp_top 18 | engine signed off; top open on the aspect-ratio goal only (a misstated limit) | runs/rsp_top_18_release.rst |
| 1.3 | b32595e | release 1.2's build | both levels `SIGNOFF PASS` with `--release` runs; since commit f2f63c6 the skew script fails it (135.4 ps) | runs/rsp_top_18_release_1_3.rst |
| 1.4 | ea71cd8 | leakage ECO on release 1.3 (runs rsp_engine 11, rsp_top 19) | leakage configurations `SIGNOFF OPEN` on both 60% goals; acceptance failed its port budgets | runs/rsp_top_19_leakage.rst |
| 1.5 | 805a6b7 | leakage ECO, second build (runs rsp_engine 12, rsp_top 20) | top's leakage goal met, engine's open (its SRAMs); acceptance passes | runs/rsp_top_20_leakage.rst |

Releases 1.4 and 1.5 are the leakage ECO on release 1.3's routed databases; the hand-off stays
release 1.3's (`make handoff`), and `make handoff RSP_HANDOFF_DATABASE=leakage` delivers the
ECO's. The ECO swapped 10,633 engine cells and 16,946 top cells to slower thresholds in place,
and brought leakage at SS from 1.4111 to 1.0500 mW in the engine and from 1.0772 to 0.6257 mW
in the top's own cells, by runs rsp_top 20 and 22 (at TT from 0.8641 to 0.8106 mW and from
0.1437 to 0.0837 mW). The engine's 60% goal is out of reach: at SS its six SRAMs and the clock
tree's SLVT buffers, which the ECO keeps, leak 68% of its release figure (signoff/pending).

## Targets and results

Every figure comes from release 1.3 (commit b32595e, run rsp_top 18 with run rsp_engine 10,
on the build of release 1.2's clean checkout), read by `make signoff` (the sign-off command at
both levels and the project's flat scripts with the eight engines of the same build).
runs/signoff.csv is recorded from that build (`signoff run --record`, which added the top's
`aspect_ratio`; every other row equals release 1.2's), and its `-leakage` rows from release
1.5's; the power rows hold the SS figures of the rebuilt releases, by runs rsp_top 22 (engine)
and 23 (top). The skew row's figures are from `make signoff` on release 1.3's build at commit f2f63c6
and later (run rsp_top 20's clone), with the flat sessions that keep every boundary endpoint.
Power and static IR drop are judged at SS since commit 1098571, and their figures come from run
rsp_top 22, which built releases 1.3 and 1.5 again from an empty build folder and signed the
engine off at SS (runs/rsp_top_22_ir_at_ss.rst), and from run rsp_top 23, which read release
1.3's top at SS (runs/rsp_top_23_grid_groups.rst). "Engine" figures are of the partition alone.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 800 MHz, setup met flat at SS | engine +33.5 ps; top +59.2 ps; flat +33.5 ps | sign-off slack; scripts/signoff/flat_timing.py |
| hold met flat at FF | engine +3.4 ps; top +4.0 ps in func and shift mode; flat +0.8 ps (shift) and +1.6 ps (func), on `scan_in[65]` into its first flop, a thin margin (release 1.1: -4.0 ps) | as above |
| insertion at most 600 ps (700 behind the divider) | flat core_clk 571 ps at SS, 402 ps at FF; axi_clk 484 ps | scripts/signoff/clock_insertion.py |
| skew at most 100 ps across the hierarchy | flat core_clk spread 70 ps at SS and 63 ps at FF; boundary paths (the worst into each endpoint) 135.4 ps at SS and 94.9 ps at FF: **missed** at SS on one engine-to-top path, pending | scripts/signoff/clock_skew.py; runs/rsp_top_20_leakage.rst |
| tap arrivals within 15 ps | 13.2 ps (SS), 13.4 ps (FF) | scripts/signoff/tap_spread.py |
| hold buffers under 10% of cell area | engine 7.27%, top 3.60% | scripts/signoff/hold_buffers.py |
| SLVT at most 35% of cells | engine 20.1%, top 9.2% | scripts/signoff/slvt_share.py |
| static IR drop at most 3% at SS (top share 2.0%, engine 1.0%) | engine 0.27% at SS (0.25% at TT), the same after the leakage ECO; top 1.88% on VDD and 2.07% on VSS at SS: **missed** on VSS (1.53% and 1.68% at TT, run rsp_top 17), 2.04% on VSS after the leakage ECO; the top's grid is mended in the flow (commit 0dcf411, M8 straps in groups of four): sign-off's `ir` passes a routed top with it at 1.32% on VDD and 1.38% on VSS at SS, a database routed partly by hand, without the closing ECO; no top with that grid is signed off yet | sign-off ir at SS, runs rsp_top 22 (engine) and 23 (top) |
| no scan chain over 800 flops | engine 8 chains of 520; top 80 chains of 189 to 611, 16 of them the top's own; the shift simulation passes through all of them | scripts/signoff/scan_chains.py; `make scan-shift` |
| outline: engine at most 13,400 um2, top at most 150,000 um2 and 1.8 to 2.2:1, channels at most 12 um | engine 13,354 um2; top 146,426 um2, 2.08:1, channels 10.008 and 11.976 um | sign-off size and goals (die area); scripts/check_floorplan.py (ratio and channels) |
| 800 M segments/s | 800 (all eight engines); trains of eight 800; random indices 652 | top testbench, workload and trains runs |
| segment-in to ACK-out at most 20 cycles | 18 | top testbench, workload run |
| engine utilization 54% at start | 54.1% at synthesis, 59.8% routed | scripts/signoff/utilization.py |
| slew and capacitance within the library's limits | met at both levels, every corner and mode | sign-off electrical |

The boundary skew is the clock's share of each path's slack (doc/verification.rst). The
script judges the paths that the flat sessions keep: since commit f2f63c6 the worst path into
every boundary endpoint of each check (before, the 20 worst by slack, which passed releases 1.2
to 1.4). Release 1.3's build then reads 135.4 ps at SS on
`u_engine_2/u_output_queue/result_free` into `u_out_arbiter/g_engine[2].beat_first` (94.9 ps
at FF), whose slack is positive: the arbiter's beat registers of engine 2 are clocked that far
ahead of the engine's result registers. Of each such path's 135.4 ps, 41.7 ps is the registers'
difference and 93.7 ps the uncertainty and the derates beyond the H-tree root, which leaves a
few ps for the difference (doc/specification.rst, Skew across the boundary). The fix is in the
top's clock tree scripts and not yet in a release (runs/rsp_top_21_boundary_skew.rst); the
leakage ECO keeps every clock cell and reads the same as release 1.3. Until commit
a3abf3b the figure was OpenSTA's own `clk_skew`, which on hold paths counts the reconvergence
credit against the path; release 1.0 read 126 ps (SS) and 118 ps (FF) that way and 75 ps and
79 ps the new way.

## Status

| Item | State |
| --- | --- |
| specification, interface, review table, integration notes, verification plan | written (doc/); the square engine and the clock plan reviewed and recorded in doc/design_review.rst |
| protocol models (`make model`) | pass, outside CI |
| RTL of both levels, `RANGE_SLOTS` = 5 | frozen from commit ca3bd7d; the outlines drawn again without an RTL change (engine 115.56 x 115.56 um, top 552.258 x 265.14 um) |
| engine and top testbenches, mutants | pass in CI; the two engine survivors of the mutant check are caught by the engine's probe run, which CI also runs (doc/verification.rst); the top checks round-robin fairness and each engine's order |
| engine flow | run rsp_engine 10, rebuilt identically for releases 1.0, 1.1 and 1.2 and standing for 1.3; `SIGNOFF PASS` (release runs in 1.0, 1.2 and 1.3) |
| top flow | run rsp_top 18 (releases 1.2 and 1.3): run rsp_top 17's flow, whose routed top it equals, and the ECO stage's threshold step (66 cells, no wire changed); `SIGNOFF PASS` and a passing `--release` run at release 1.3 |
| four-state reset simulation, scan shift simulation | `make xcheck` passes on release 1.3's synthesized netlists and `make scan-shift` on its databases (all 8 engine chains and 80 top chains) |
| flat timing, insertion, skew, tap, hold-buffer, SLVT, chain and utilization scripts | run by `make signoff` on release 1.3: all pass but skew (135.4 ps at SS, pending), `SIGNOFF SUMMARY OPEN` since commit f2f63c6 |
| hand-off views (`make handoff`) and acceptance records (`make acceptance`) | made from release 1.3 (15 views, every check passed; runs/rsp_top_18_acceptance.rst, whose figures equal release 1.1's, with the engine against its budget SDC; the port-budget check passes against the budgets written from release 1.1) |
| boundary skew fix (release 1.6, not built) | diagnosis on release 1.3 and development builds of the top from its tree stage (run rsp_top 21, runs/rsp_top_21_boundary_skew.rst); the top's tree scripts pad and trim its boundary registers into their windows (commits eba5f0c to 445bbcd); development build: boundary skew 98.5 ps (SS) and 86.7 ps (FF), closing ECO stopped on a slew miss that sign-off fails too; the long-wire guard for that miss (commits 589afff, 3f55402) stopped the first whole build of this flow (run rsp_top 23) in its global-route stage, mended in commit 96cd17e on one session only |
| power and static IR drop at SS | sign-off judges both at SS at both levels and in the leakage configurations (commit 1098571), `make power-tt` gives TT figures beside them; engine and leakage ECO pass at SS on their rebuilt databases (run rsp_top 22); release 1.3's top fails sign-off's `ir` at SS (VSS 2.07% against 2.0%, run rsp_top 23); the grid fix (commit 0dcf411) is in the top's flow; its build stopped in the global-route stage on the long-wire guard (EST-0104, mended in commit 96cd17e, the stage not run again), and on that stage's database, routed by hand with the guard off, sign-off's `ir` passes at 1.38% (VSS); no top with the fix is built by `make` or signed off |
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
