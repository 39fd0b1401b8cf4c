#!/usr/bin/env python3
"""Boundary paths by group and engine, with each worst path's clock share taken apart.

Reads the rows that boundary_clocks.tcl adds to the flat sessions (flat_sta.py --extra). A
path's clock share is its nominal clock difference (midway between early and late arrivals),
the derates' share beyond the reconvergence credit, and the uncertainty, each signed as it
moves the slack: setup paths count them up, hold paths down.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_figures import InputError, number, rows  # noqa: E402

FIELDS = {"session": 2, "clock": 12, "end": 0}
ENGINE = re.compile(r"^(u_engine_\d+)/")


def unit(pin):
    """The unit below the engine copy or the top that holds a register."""
    return ENGINE.sub("", pin).split("/")[0].split(".")[0]


def read(folder, mode, corner):
    paths = []
    for _, values, where in rows(folder, mode, corner, "boundary_clocks.tsv", FIELDS):
        slack, skew, launch_early, launch_late, capture_early, capture_late = [
            number(value, where) for value in values[1:7]]
        parting_early, parting_late = number(values[8], where), number(values[9], where)
        launch, capture = values[10], values[11]
        if values[0] not in ("setup", "hold"):
            raise InputError(f"{where}: unknown check {values[0]!r}")
        launch_engine = ENGINE.match(launch)
        capture_engine = ENGINE.match(capture)
        if bool(launch_engine) == bool(capture_engine):
            raise InputError(f"{where}: {launch} -> {capture} does not cross the engine boundary")
        setup = values[0] == "setup"
        credit = parting_late - parting_early
        launch_nominal = (launch_early + launch_late) / 2
        capture_nominal = (capture_early + capture_late) / 2
        if setup:
            derate = (launch_late - launch_nominal) + (capture_nominal - capture_early) - credit
            launch_time, capture_time = launch_late, capture_early
        else:
            derate = -((launch_nominal - launch_early) + (capture_late - capture_nominal) - credit)
            launch_time, capture_time = launch_early, capture_late
        nominal = launch_nominal - capture_nominal
        paths.append({
            "check": values[0], "slack": slack, "skew": skew, "launch": launch, "capture": capture,
            "direction": "engine to top" if launch_engine else "top to engine",
            "engine": (launch_engine or capture_engine).group(1),
            "group": f"{unit(launch)} -> {unit(capture)}",
            "launch_time": launch_time, "capture_time": capture_time, "nominal": nominal, "derate": derate,
            "uncertainty": skew - nominal - derate, "credit": credit, "parting": values[7],
        })
    return paths


def worst_line(path):
    return (f"{path['skew']:7.1f} = nominal {path['nominal']:+6.1f}, derates {path['derate']:+5.1f}, "
            f"uncertainty {path['uncertainty']:+5.1f}; launch {path['launch_time']:.1f}, capture "
            f"{path['capture_time']:.1f}, credit {path['credit']:.1f} from {path['parting']}; "
            f"{path['launch']} -> {path['capture']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of flat_sta.py --extra boundary_clocks.tcl")
    parser.add_argument("--mode", action="append", help="default: func shift")
    parser.add_argument("--corner", action="append", help="default: SS FF")
    parser.add_argument("--threshold", type=float, default=80.0, help="ps, paths listed above it")
    arguments = parser.parse_args()

    try:
        for mode in arguments.mode or ["func", "shift"]:
            for corner in arguments.corner or ["SS", "FF"]:
                paths = read(arguments.folder, mode, corner)
                if not paths:
                    raise InputError(f"{mode} {corner}: no register path crosses the engine boundary")
                for check in ("setup", "hold"):
                    chosen = [path for path in paths if path["check"] == check]
                    over = [path for path in chosen if abs(path["skew"]) > arguments.threshold]
                    print(f"{mode} {corner} {check}: {len(chosen)} paths, {len(over)} over "
                          f"{arguments.threshold:g} ps")
                    groups = {}
                    for path in chosen:
                        groups.setdefault((path["direction"], path["group"]), []).append(path)
                    for (direction, group), members in sorted(groups.items()):
                        worst = max(members, key=lambda path: abs(path["skew"]))
                        count = sum(abs(path["skew"]) > arguments.threshold for path in members)
                        engines = {}
                        for path in members:
                            engines[path["engine"]] = max(engines.get(path["engine"], 0.0), abs(path["skew"]))
                        print(f"  {direction}, {group}: {len(members)} paths, {count} over")
                        print(f"    worst {worst_line(worst)}")
                        print("    by engine " + ", ".join(f"{name[2:]} {value:.1f}"
                                                          for name, value in sorted(engines.items())))
    except InputError as error:
        print(f"boundary_skew: ERROR {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
