Run rsp_top 22: static IR drop judged at SS, on releases 1.3 and 1.5 rebuilt
============================================================================

The requirements give every target, the static IR drop among them, at the SS corner
(0.63 V, 100 C), and until commit 1098571 both levels' sign-off configurations took their
power and IR drop at TT. Since that commit every configuration, the leakage ECO's included,
takes its power corner from signoff/power/SS.toml, so ``make signoff`` and
``make signoff-leakage`` pass or fail on the SS drop. ``make power-tt`` gives the TT figures
beside them and judges nothing. The limits stand: 2.0% for the top, 1.0% inside the engine,
2.5 mW for each SRAM.

Each SRAM draws its fixed 2.5 mW at the lower supply as about 11% more current, and the limit
is a share of that lower supply, so a TT figure is no bound for SS. The standard cells draw
less at SS, which is why the engine's drop in millivolts falls a little while its share rises.

Build
-----

This machine started with an empty build folder, so the databases of release 1.3 and of the
leakage ECO (release 1.5) were built again:

::

   git clone <repository> r16 && cd r16                 # at 8b748c8
   make rsp_engine-build                                # 6 threads, 197 min
   git checkout 805a6b7                                 # release 1.5: release 1.3's flow and the leakage ECO
   make rsp_top-build                                   # 8 threads
   make rsp_engine-leakage

At 805a6b7 ``make -n rsp_engine-build`` reads every engine stage up to date but the abstract,
whose script at 8b748c8 also writes the port clock arrivals; its LEF and Liberty views were
not compared with release 1.3's, which are not on this machine. The sign-off runs below ran
from a checkout of main (commits 3f55402 to 1982004, which change no build input) whose build
folder is this one::

   signoff run signoff/rsp_engine.toml --record --only power --out build/signoff/record_rsp_engine
   signoff run signoff/rsp_engine.toml --out build/signoff/rsp_engine
   signoff run signoff/rsp_engine-leakage.toml --record --only power --out build/signoff/record_rsp_engine-leakage
   signoff run signoff/rsp_engine-leakage.toml --out build/signoff/rsp_engine-leakage
   make power-tt-rsp_engine power-tt-rsp_engine-leakage

The whole engine runs' record checks passed (17 of 17 figures within 2% of runs/signoff.csv,
wire length and both slacks equal), so the rebuilt engine and its leakage ECO are release
1.3's and release 1.5's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - IR drop at TT (VDD / VSS)
     - IR drop at SS (VDD / VSS)
     - Share
     - Power at TT / SS (mW)
     - Verdict at SS
   * - rsp_engine (release 1.3)
     - 0.2504% / 0.1727% (1.75 mV)
     - 0.2654% / 0.1841% (1.67 mV)
     - 1.0%
     - 33.05 / 32.94
     - ``SIGNOFF PASS rsp_engine: 28 passed``
   * - rsp_engine-leakage (release 1.5)
     - 0.2504% / 0.1723% (1.75 mV)
     - 0.2654% / 0.1833% (1.67 mV)
     - 1.0%
     - 32.85 / 32.38
     - ``SIGNOFF OPEN rsp_engine-leakage``, open on its listed leakage goal only
   * - rsp_top (release 1.3)
     - 1.53% / 1.68% (run rsp_top 17)
     - not measured
     - 2.0%
     - 270.32 / not measured
     - not run

The sign-off command's own lines for the engine at SS::

   PASS  power        3 of 3 items passed, 840 s
   PASS  ir           2 of 2 items passed, 886 s
     drop/VDD: 0.2654 % (at most 1), 1.67 mV at clkbuf_sram_group_1 (61.776, 58.05)
     drop/VSS: 0.18413 % (at most 1), 1.16 mV at clkbuf_sram_1 (18.306, 58.32)
     total: 32.94 mW on the run test=workload, mode func, corner SS
   SIGNOFF PASS rsp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and for its leakage ECO::

   PASS  ir           2 of 2 items passed, 1001 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail leakage_power_mw: 1.05 (at most 0.8467) [open: ...]
   SIGNOFF OPEN rsp_engine-leakage (not signed off): 28 passed; open: goals

Leakage goals at SS
-------------------

The leakage configurations' goals are the ECO's own: 60% of the release's leakage and no more
than its power. With power judged at SS they take release 1.3's SS figures: engine 1.4111 mW of
leakage and 32.9422 mW of power, from this run, and top 1.0772 mW of leakage, from run rsp_top
20's SS figures (release 1.5's top read 0.6257 mW there, 58.1%). The engine's leakage ECO reads 1.0500 mW at SS (74.4%), against 0.8467 mW.
At SS the six SRAMs (0.7734 mW, one Liberty view for every corner) no longer exceed the goal
on their own, but with the clock tree's SLVT buffers, which the job keeps, they do: a
``report_power`` session of our own on the ECO's database with the flow's SS Liberty reads
0.1816 mW in those buffers, 0.7734 mW in the SRAMs and 1.0158 mW in all (sign-off: 1.0500), so
at least 0.95 mW stays whatever a third attempt swaps. The row stays in signoff/pending with
these figures.

Not run
-------

The top's build (``make rsp_top-build`` at 805a6b7, started at 00:00) reached detailed routing
at 01:21, and 44 minutes later the router was in its first optimization pass (9,534 violations
after the initial pass). This machine runs the flow about half as fast as the one that built
the releases (the engine's build took 197 minutes against 103 for release 1.2's, its closing
ECO 92 against 43 with its report), and the session ended before the top's build, so nothing of
the top was judged at SS: its IR drop, its power and its leakage ECO (``make rsp_top-leakage``)
are open, and the top's rows of runs/signoff.csv still hold release 1.3's TT power (270.32 mW).
The top's leakage configuration takes 60% of release 1.3's SS leakage as its leakage goal
(0.6463 mW, from run rsp_top 20's 1.0772 mW), and its power goal is still release 1.3's TT
power (270.31 mW) until the top's SS power is measured. Its share at TT leaves 0.32 points, and
the engine's drop in millivolts fell 5% from TT to SS, which would put the top near 1.8% at SS
if it scales like the engine's; that is reasoning, not a measurement.
