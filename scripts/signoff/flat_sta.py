#!/usr/bin/env python3
"""Run the flat timing sessions of the top and its engines in OpenSTA."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stitch_spef import StitchError, stitch  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_session.tcl")
LIBRARY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
SRAM_LIBRARY = os.path.join(LIBRARY_DIR, "fakeram_256x64.lib")
THRESHOLDS = ("RVT", "LVT", "SLVT")
PARALLEL = 2
# Library releases as the platform lists them for its corners
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# OpenSTA takes the clock gate's conditional arc as closed where its enable is held,
# so the gated registers would go untimed. We drop the condition, as sign-off does.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def fail(message):
    print(f"flat_sta: {message}")
    sys.exit(2)


def one_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"{len(found)} files match {pattern}, one expected")
    return found[0]


def libraries(corner, work):
    paths = []
    for group, release in GROUPS.items():
        if group == "SEQ":
            continue
        for threshold in THRESHOLDS:
            paths.append(one_file(f"{LIBRARY_DIR}/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{release}.lib*"))
    os.makedirs(work, exist_ok=True)
    for threshold in THRESHOLDS:
        source = one_file(f"{LIBRARY_DIR}/asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_{GROUPS['SEQ']}.lib*")
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as text:
            content = text.read()
        if ICG_CONDITION not in content:
            fail(f"{source} has no clock gate condition to drop")
        target = os.path.join(work, os.path.basename(source).removesuffix(".gz"))
        with open(target, "w") as copy:
            copy.write(content.replace(ICG_CONDITION, ""))
        paths.append(target)
    if not os.path.isfile(SRAM_LIBRARY):
        fail(f"{SRAM_LIBRARY} does not exist")
    paths.append(SRAM_LIBRARY)
    return paths


def parasitics(directory, corner):
    path = os.path.join(directory, f"{corner}.spef")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def engine_instances(netlist, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(")
    with open(netlist) as verilog:
        return [match.group(1) for match in map(pattern.match, verilog) if match]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", help="not needed with --engine-copies 0")
    parser.add_argument("--top-parasitics", required=True, help="folder with CORNER.spef")
    parser.add_argument("--engine-parasitics", help="folder with CORNER.spef, not needed with --engine-copies 0")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="default: func and shift with the top's SDCs")
    parser.add_argument("--corner", action="append", help="default: SS and FF")
    parser.add_argument("--top", default="rsp_top")
    parser.add_argument("--engine-module", default="rsp_engine")
    parser.add_argument("--engine-copies", type=int, default=8,
                        help="0 times the top alone, for example the engine as its own top")
    parser.add_argument("--engine-clock", default="clk")
    parser.add_argument("--taps", default="htree_tap_*")
    # Every boundary endpoint's worst path by default: the skew script judges the paths kept,
    # and with the 20 worst by slack it passed release 1.3, whose 135.4 ps path at SS was not
    # among them.
    parser.add_argument("--paths", type=int, default=1000000,
                        help="boundary paths kept per check, the worst one into each endpoint")
    parser.add_argument("--extra", help="Tcl file that every session sources after its own figures")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session, two sessions at a time")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modes = arguments.mode or ["func=constraints/rsp_top.func.sdc", "shift=constraints/rsp_top.shift.sdc"]
    corners = arguments.corner or ["SS", "FF"]
    netlists = [arguments.top_netlist]
    if arguments.engine_copies > 0:
        if not arguments.engine_netlist or not arguments.engine_parasitics:
            fail("the engine's netlist and parasitics are needed")
        netlists.append(arguments.engine_netlist)
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    if arguments.extra and not os.path.isfile(arguments.extra):
        fail(f"{arguments.extra} does not exist")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    status = 0
    sessions = []
    for corner in corners:
        libs = libraries(corner, os.path.join(out, "liberty", corner))
        top_spef = parasitics(arguments.top_parasitics, corner)
        stitched_spef = ""
        if arguments.engine_copies > 0:
            engine_spef = parasitics(arguments.engine_parasitics, corner)

            # The session checks the copies too, but only after a long stitch.
            instances = engine_instances(arguments.top_netlist, arguments.engine_module)
            if len(instances) != arguments.engine_copies:
                fail(f"{len(instances)} instances of {arguments.engine_module}, {arguments.engine_copies} expected")

            stitched_spef = os.path.join(out, f"{corner}.stitched.spef")
            print(f"flat_sta: stitching {corner} parasitics", flush=True)
            try:
                counts = stitch(top_spef, engine_spef, stitched_spef, instances[0].rstrip("0123456789"))
            except (StitchError, OSError) as error:
                fail(f"stitching {corner} parasitics: {error}")
            print(f"flat_sta: {counts['merged']} top nets merged with {counts['pieces']} engine port nets, "
                  f"{counts['copied']} engine nets copied, {counts['unmatched']} engine port nets without a top net, "
                  f"{counts['unloaded']} top nets at an unloaded engine port", flush=True)
        for entry in modes:
            mode, _, sdc = entry.partition("=")
            if not os.path.isfile(os.path.join(ROOT, sdc)):
                fail(f"{sdc} does not exist")
            session = os.path.join(out, f"{mode}_{corner}")
            os.makedirs(session, exist_ok=True)
            stale = os.path.join(session, "figures.tsv")
            if os.path.exists(stale):
                os.remove(stale)
            environment = dict(os.environ,
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=session, FLAT_ROOT=ROOT,
                               FLAT_LIBS=" ".join(libs),
                               FLAT_TOP=arguments.top,
                               FLAT_TOP_NETLIST=os.path.abspath(arguments.top_netlist),
                               FLAT_ENGINE_NETLIST=os.path.abspath(arguments.engine_netlist or ""),
                               FLAT_TOP_SPEF=os.path.abspath(top_spef),
                               FLAT_STITCHED_SPEF=stitched_spef,
                               FLAT_SDC=sdc, FLAT_ENGINE_MODULE=arguments.engine_module,
                               FLAT_ENGINE_COPIES=str(arguments.engine_copies),
                               FLAT_ENGINE_CLOCK=arguments.engine_clock,
                               FLAT_TAPS=arguments.taps, FLAT_PATH_COUNT=str(arguments.paths),
                               FLAT_EXTRA=os.path.abspath(arguments.extra) if arguments.extra else "")
            sessions.append((mode, corner, session, environment))

    # Two sessions at a time
    running = []
    for index, (mode, corner, session, environment) in enumerate(sessions):
        print(f"flat_sta: {mode} at {corner}", flush=True)
        with open(os.path.join(session, "sta.log"), "w") as log:
            process = subprocess.Popen(["sta", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", SESSION],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
        running.append((mode, corner, session, process))
        if len(running) < PARALLEL and index + 1 < len(sessions):
            continue
        for mode, corner, session, process in running:
            process.wait()
            with open(os.path.join(session, "sta.log")) as log:
                errors = [line.rstrip() for line in log if line.startswith("flat_session error:")]
            if process.returncode != 0 or errors:
                print(f"flat_sta: {mode} at {corner} failed (exit {process.returncode}), "
                      f"see {session}/sta.log")
                for line in errors:
                    print(f"  {line}")
                status = 2
        running = []
    sys.exit(status)


if __name__ == "__main__":
    main()
