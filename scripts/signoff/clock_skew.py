#!/usr/bin/env python3
"""Clock skew across the hierarchy: the spread of sink arrivals and the skew of engine-to-top paths.

A path's skew is the clock's share of its slack, as flat_session.tcl writes it: the launch
clock's arrival at the launching register less the capture clock's as the check takes it,
derated, with the uncertainty and the reconvergence credit. On hold paths OpenSTA's own
clk_skew counts that credit against the path; it is printed beside the figure, not judged.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_figures import InputError, nominal, register_to_register, session_arguments, sessions  # noqa: E402

KEY = "clock_skew_hierarchy"
LIMIT_PS = 100.0


def gating_check(path):
    """A clock gate's enable (ENA of ASAP7's ICG cells) is checked against the gate's own clock
    pin, which stands ahead of the registers that the gate feeds by design, so its path is no
    register path."""
    return path["end"].endswith("/ENA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    session_arguments(parser, ["func"], ["SS", "FF"])
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="ps, inclusive")
    arguments = parser.parse_args()

    misses = []
    figures = []
    try:
        for session in sessions(arguments, ["func"], ["SS", "FF"]):
            name = f"{session.mode} {session.corner}"
            if session.unclocked:
                raise InputError(f"{session.mode} {session.corner}: {session.unclocked} clock pins have no rising "
                                 f"clock arrival")
            if not session.sinks:
                raise InputError(f"{name}: no clock sink has a propagated arrival")
            by_clock = {}
            for sink in session.sinks:
                by_clock.setdefault(sink["clock"], []).append(sink)
            for clock, sinks in sorted(by_clock.items()):
                first = min(sinks, key=nominal)
                last = max(sinks, key=nominal)
                spread = nominal(last) - nominal(first)
                levels = {}
                for sink in sinks:
                    level = "top" if sink["level"] == "top" else "engines"
                    levels.setdefault(level, []).append(nominal(sink))
                ranges = ", ".join(f"{level} {min(values):.1f} to {max(values):.1f}"
                                   for level, values in sorted(levels.items()))
                print(f"{name} {clock}: spread {spread:.1f} ps ({ranges} ps)")
                print(f"  earliest {first['pin']}, latest {last['pin']}")
                figures.append(f"{clock} {session.corner} spread {spread:.0f}")
                if spread > arguments.limit:
                    misses.append(f"{clock} spread at {session.corner}")
            if not session.engines:
                continue
            paths = [path for path in session.paths.get("boundary_setup", []) + session.paths.get("boundary_hold", [])
                     if register_to_register(path) and not gating_check(path)]
            if not paths:
                raise InputError(f"{name}: no path between registers crosses the engine boundary")
            path = max(paths, key=lambda row: abs(row["skew"]))
            print(f"{name} boundary paths: worst skew {path['skew']:.1f} ps (OpenSTA's clk_skew "
                  f"{path['timer_skew']:.1f} ps) of {len(paths)} judged, {path['start']} -> {path['end']}")
            figures.append(f"boundary {session.corner} {abs(path['skew']):.0f}")
            if abs(path["skew"]) > arguments.limit:
                misses.append(f"boundary skew at {session.corner}")
    except InputError as error:
        print(f"{KEY}: ERROR {error}")
        sys.exit(2)

    verdict = "FAIL" if misses else "PASS"
    print(f"{KEY}: {verdict} {', '.join(figures)} ps (limit {arguments.limit:g})")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
