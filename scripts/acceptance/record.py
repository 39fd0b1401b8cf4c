#!/usr/bin/env python3
"""Acceptance record of a top run: tap arrivals, engine clock pins and boundary slack, flat."""

import argparse
import datetime
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SIGNOFF_SCRIPTS = os.path.join(ROOT, "scripts", "signoff")
sys.path.insert(0, SIGNOFF_SCRIPTS)
from port_figures import read_ports  # noqa: E402
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine_budgets  # noqa: E402
from sta_figures import InputError, nominal, read_session  # noqa: E402

GENERATOR = "scripts/acceptance/record.py"
EXTRA = os.path.join(os.path.dirname(os.path.abspath(__file__)), "engine_ports.tcl")
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
ENGINES = [f"u_engine_{index}" for index in range(8)]
TAPS = [f"htree_tap_{index}" for index in range(9)]
TAP_SPREAD_LIMIT = 15.0
DIRECTIONS = [("into", "engine to top"), ("from", "top to engine")]


def fail(message):
    print(f"record: ERROR {message}")
    sys.exit(2)


def checked_run(run, commit):
    """The run's name and the commit's short hash; ValueError where either is not one."""
    if not re.fullmatch(r"[a-z_]+ \d+", run):
        raise ValueError(f"run name {run!r} is not a level and a number")
    result = subprocess.run(["git", "rev-parse", "--short", "--verify", f"{commit}^{{commit}}"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{commit} is not a commit of this repository")
    return run, result.stdout.strip()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def section(title, *paragraphs):
    lines = [title, "-" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100) + [""]
    return lines


def shown(path):
    """A path as the record gives it, from the repository's root where it lies inside."""
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def level_views(results, name):
    """The final netlist and parasitics of one level's results, checked against its databases."""
    netlist = os.path.join(results, "6_final.v")
    spef = os.path.join(results, "6_final.spef")
    for path in (netlist, spef):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    databases = [os.path.join(results, odb) for odb in ("6_1_fill.odb", "6_final.odb")]
    if not any(os.path.isfile(path) for path in databases):
        fail(f"{results} holds no 6_1_fill.odb or 6_final.odb")
    for database in filter(os.path.isfile, databases):
        for path in (netlist, spef):
            if os.path.getmtime(path) < os.path.getmtime(database):
                fail(f"{path} is older than {database}, so it was not written from it")
    with open(netlist) as verilog:
        modules = sum(line.startswith("module ") for line in verilog)
    if modules != 1:
        fail(f"{netlist} holds {modules} modules, so its parasitics can't be read as a flat layout's")
    return {"name": name, "results": results, "netlist": netlist, "spef": spef,
            "database": next(filter(os.path.isfile, databases))}


def flat_parasitics(source, target):
    """A copy of a flat layout's SPEF whose divider is |, so that a / in a name stays in it.

    The flow extracts a database that was read from DEF and keeps no hierarchy, and writes
    names such as u_config/_1249_ with / as the divider, which the timer would take as a path
    through an instance u_config. Every such / belongs to the name.
    """
    divider = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1] if len(line.split()) == 2 else None
                if divider not in ("/", "|"):
                    fail(f"{source}: divider not understood: {line.strip()}")
                line = "*DIVIDER |\n"
            elif divider == "/" and "|" in line:
                fail(f"{source}: a name holds |: {line.strip()}")
            out.write(line)
    if divider is None:
        fail(f"{source} names no divider")


def run_sessions(top, engine, flat):
    # ASAP7 has one set of extraction rules, so both corners read the same parasitics.
    folders = {}
    for level in (top, engine):
        folder = os.path.join(flat, "parasitics", level["name"])
        os.makedirs(folder, exist_ok=True)
        spef = os.path.join(folder, "flat.spef")
        print(f"record: {level['spef']} to {spef}", flush=True)
        flat_parasitics(level["spef"], spef)
        for corner in CORNERS:
            link = os.path.join(folder, f"{corner}.spef")
            if os.path.lexists(link):
                os.remove(link)
            os.symlink("flat.spef", link)
        folders[level["name"]] = folder
    for mode in MODES:
        for corner in CORNERS:
            stale = os.path.join(flat, f"{mode}_{corner}", "engine_ports.tsv")
            if os.path.exists(stale):
                os.remove(stale)

    command = [sys.executable, os.path.join(SIGNOFF_SCRIPTS, "flat_sta.py"),
               "--top-netlist", top["netlist"], "--engine-netlist", engine["netlist"],
               "--top-parasitics", folders["top"], "--engine-parasitics", folders["engine"],
               "--extra", EXTRA, "--threads", "1", "--out", flat]
    print("+ " + " ".join(command), flush=True)
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        fail(f"the flat sessions failed, see {flat}/MODE_CORNER/sta.log")


def level_of(pin):
    first = pin.split("/")[0]
    return first if first in ENGINES else "top"


def tap_rows(sessions):
    arrivals = {}
    feeds = {}
    for corner in CORNERS:
        session = sessions[("func", corner)]
        taps = {tap["name"]: tap for tap in session.taps if tap["clock"] == "core_clk"}
        for name in TAPS:
            if name not in taps:
                raise InputError(f"func {corner}: {name} has no core_clk arrival")
            arrivals[(name, corner)] = nominal(taps[name])
            feeds[name] = ", ".join(taps[name]["engine_clocks"]) or "top's own tree"
    rows = [[f"``{name}``", feeds[name]] + [f"{arrivals[(name, corner)]:.1f}" for corner in CORNERS]
            for name in TAPS]
    spreads = {corner: max(arrivals[(name, corner)] for name in TAPS) - min(arrivals[(name, corner)] for name in TAPS)
               for corner in CORNERS}
    rows.append(["spread", ""] + [f"{spreads[corner]:.1f}" for corner in CORNERS])
    return rows, spreads


def clock_pin_rows(ports):
    rows = []
    for engine in ENGINES:
        row = [f"``{engine}``"]
        for corner in CORNERS:
            session = ports[("func", corner)]
            pins = [pin for pin in session.clock_pins.get(engine, []) if pin["clock"] == "core_clk"]
            means = session.means.get(engine, {})
            if not pins:
                raise InputError(f"func {corner}: {engine}/clk has no core_clk arrival")
            if "core_clk" not in means:
                raise InputError(f"func {corner}: {engine} has no mean register clock")
            early = min(pin["early"] for pin in pins)
            late = max(pin["late"] for pin in pins)
            row += [f"{(early + late) / 2:.1f} ({early:.1f} to {late:.1f})", f"{means['core_clk'][0]:.1f}"]
        rows.append(row)
    return rows


def boundary_rows(ports, mode):
    rows = []
    worst = {}
    for engine in ENGINES:
        row = [f"``{engine}``"]
        for direction, _ in DIRECTIONS:
            for kind in ("setup", "hold"):
                for corner in CORNERS:
                    path = ports[(mode, corner)].boundary.get((engine, direction, kind))
                    if path is None:
                        raise InputError(f"{mode} {corner}: no {kind} path of {engine} runs {direction} the top")
                    start, end = level_of(path["start"]), level_of(path["end"])
                    expected = (engine, "top") if direction == "into" else ("top", engine)
                    if (start, end) != expected:
                        raise InputError(f"{mode} {corner}: the worst {kind} path {direction} the top through "
                                         f"{engine}'s pins runs from {path['start']} to {path['end']}")
                    row.append(f"{path['slack']:.1f}")
                    key = (direction, kind, corner)
                    if key not in worst or path["slack"] < worst[key]["slack"]:
                        worst[key] = dict(path, engine=engine)
        rows.append(row)
    return rows, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help='run name, for example "rsp_top 09"')
    parser.add_argument("--commit", required=True, help="commit that built the run")
    parser.add_argument("--top-results", default="build/rsp_top/results/asap7/rsp_top/eco")
    parser.add_argument("--engine-results", default="build/rsp_engine/results/asap7/rsp_engine/eco")
    parser.add_argument("--flat", default="build/acceptance/flat", help="folder of the flat sessions")
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --flat")
    parser.add_argument("--engine-budgets", default="build/acceptance/engine_budgets",
                        help="results of scripts/acceptance/engine_budgets.py")
    parser.add_argument("--out", help="default: runs/RUN_acceptance.rst")
    arguments = parser.parse_args()

    try:
        _, commit = checked_run(arguments.run, arguments.commit)
    except ValueError as error:
        fail(str(error))
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "runs", f"{arguments.run.replace(' ', '_')}_acceptance.rst"))
    flat = os.path.abspath(arguments.flat)

    try:
        budget_slack = engine_budgets.load(os.path.abspath(arguments.engine_budgets))
    except InputError as error:
        fail(str(error))
    top = level_views(os.path.abspath(arguments.top_results), "top")
    engine = level_views(os.path.abspath(arguments.engine_results), "engine")
    os.chdir(ROOT)
    if not arguments.reuse:
        run_sessions(top, engine, flat)

    try:
        sessions = {(mode, corner): read_session(flat, mode, corner) for mode in MODES for corner in CORNERS}
        ports = {(mode, corner): read_ports(flat, mode, corner) for mode in MODES for corner in CORNERS}
        for (mode, corner), session in sessions.items():
            if session.engines != len(ENGINES):
                raise InputError(f"{mode} {corner}: {session.engines} engine copies, {len(ENGINES)} expected")
        taps, spreads = tap_rows(sessions)
        clock_pins = clock_pin_rows(ports)
        boundary = {mode: boundary_rows(ports, mode) for mode in MODES}
    except InputError as error:
        fail(str(error))

    version = subprocess.run(["sta", "-version"], capture_output=True, text=True).stdout.strip() or "unknown"
    title = f"Run {arguments.run}: tap arrivals and boundary slack"
    lines = [title, "=" * len(title), "",
             f".. Generated by {GENERATOR} from the flat timing sessions of this run; run it again rather "
             "than editing.", ""]
    lines += textwrap.wrap(
        f"These are the acceptance figures of run {arguments.run} (commit {commit}): the arrivals at the H-tree's "
        "nine taps, the clock at every engine's clock pin, and the worst slack of the paths across each engine's "
        "boundary. They come from flat timing of the routed top with all eight engines and their extracted "
        f"parasitics, in OpenSTA {version}, one session for each mode and corner with 5% OCV, as "
        "scripts/signoff/flat_sta.py runs it. Both corners read the same parasitics, since the ASAP7 kit has one "
        "set of extraction rules.", 100) + [""]
    lines += table(["Level", "Database", "Netlist and parasitics"],
                   [[level["name"], f"``{shown(level['database'])}`` ({stamp(level['database'])})",
                     f"``6_final.v`` and ``6_final.spef`` beside it ({stamp(level['spef'])})"]
                    for level in (top, engine)])

    lines += section("Tap arrivals",
                     "Each arrival is taken at the tap buffer's output, midway between its early and late arrival, "
                     "in functional mode (``core_clk``). The specification allows a spread of "
                     f"{TAP_SPREAD_LIMIT:g} ps at SS and FF.")
    lines += table(["Tap", "Feeds", "SS (ps)", "FF (ps)"], taps)
    misses = [f"tap spread {spreads[corner]:.1f} ps at {corner}" for corner in CORNERS
              if spreads[corner] > TAP_SPREAD_LIMIT]

    lines += section("Engine clock pins",
                     "The clock arrival at each engine's ``clk`` pin is taken at the first cell inside the engine, "
                     "midway between early and late, with both in parentheses. The mean register clock is the mean "
                     "of the midway arrivals at the engine's registers, from which the engine's port budgets "
                     "count.")
    lines += table(["Engine", "clk pin, SS (ps)", "mean register clock, SS (ps)", "clk pin, FF (ps)",
                    "mean register clock, FF (ps)"], clock_pins)

    lines += section("Boundary slack",
                     "Worst slack (ps) of the paths that leave each engine for the top (launched in the engine, "
                     "captured in the top) and of those that enter it from the top (launched in the top or at a "
                     "top port, captured in the engine), found through the engine's pins other than ``clk``.")
    for mode in MODES:
        rows, worst = boundary[mode]
        header = ["Engine"] + [f"{label}, {kind} {corner}" for _, label in DIRECTIONS
                               for kind in ("setup", "hold") for corner in CORNERS]
        lines += [f"{'Functional' if mode == 'func' else 'Scan shift'} mode (``{mode}``):", ""]
        lines += table(header, rows)
        for (direction, kind, corner), path in sorted(worst.items()):
            if path["slack"] < 0:
                misses.append(f"{mode} {kind} at {corner}, {dict(DIRECTIONS)[direction]}: {path['slack']:.1f} ps "
                              f"(``{path['start']}`` to ``{path['end']}``)")

    lines += section("Engine against its budget SDC",
                     f"The engine of commit {budget_slack['commit']} (``{budget_slack['netlist']}`` with sign-off's "
                     "extracted parasitics) is timed alone against its budget SDC, which replaces the planned port "
                     "delays of each mode, by scripts/acceptance/engine_budgets.py. Each figure is the worst slack "
                     "(ps) through the group's ports at the corner named, with the other corner's figure in "
                     "parentheses where that is worse.", *engine_budgets.untimed_sentences(budget_slack))
    lines += table(engine_budgets.HEADER, engine_budgets.table_rows(budget_slack))
    if budget_slack["misses"]:
        lines += textwrap.wrap(
            "Each -min budget is the least figure that flat timing measured for its group, less 25 ps of hold "
            "margin for the clock branches that the engine and the top do not share, so a hold miss here smaller "
            "than that margin is the margin itself. The boundary's own hold is in the tables above (engine to top "
            "and top to engine, hold FF), where flat timing applies the 5% derate to those branches, and that is "
            "the figure that stands for the block (the specification's budget table gives the worst paths).",
            100) + [""]
    misses += [f"engine against its budget SDC, {engine_budgets.miss_text(miss)}" for miss in budget_slack["misses"]]

    lines += section("Misses and limits of this record")
    if misses:
        lines += ["These figures miss their limits:", ""] + [f"- {miss}" for miss in misses] + [""]
    else:
        lines += ["No figure here misses the specification.", ""]
    lines += textwrap.wrap(
        "The record takes the netlists and parasitics that the flow's final report wrote from each database, "
        "after checking only that they are newer than it. Paths inside one level are left to the sign-off "
        "command and the flat timing check.", 100) + [""]

    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as record:
        record.write("\n".join(lines))
    print(f"record: wrote {out}, {len(misses)} misses")


if __name__ == "__main__":
    main()
