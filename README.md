# Blackcap-RSP

Blackcap-RSP is the TCP receive reassembly subsystem of one port of a 400 GbE storage NIC.
It keeps reassembly state for 2,048 offloaded connections (the expected sequence number,
the window and up to four out-of-order byte ranges each) and answers every segment
descriptor from the parser with an in-order delivery descriptor and an ACK descriptor with
up to four SACK blocks. It is built in ASAP7 at 800 MHz as eight identical reassembly
engines (`rsp_engine`), hardened as one partition, under a shared top (`rsp_top`) with the
dispatcher, the output arbiter and an AXI4-Lite register block.

The design is not signed off. Status and figures are below.

## Documents

| document | contents |
| --- | --- |
| doc/specification.rst | the design: engine pipeline, memories, forwarding, queues, top units, latency, floorplan, clocking, power grid, scan |
| doc/interface.rst | ports, descriptors, reassembly rules, registers, collisions and resets, enough to verify from |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | what the chip must provide: clocks, resets, scan, power, views |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and rumur for
the protocol models (Debian package `rumur`, outside CI).

## Test command

    make ci

`.ci/run` calls it on a clean checkout.

## Status

| item | state |
| --- | --- |
| specification, interface, review table | written |
| protocol models | in progress |
| RTL, testbenches | in progress |
| constraints and flow through placement | in progress |
| clock trees, routing, GDS, sign-off runs | open |
