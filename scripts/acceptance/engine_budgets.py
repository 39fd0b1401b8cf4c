#!/usr/bin/env python3
"""The routed engine timed against its budget SDC: worst setup and hold slack of each port group."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "signoff"))
from flat_sta import libraries  # noqa: E402
from port_budget_check import read_budgets  # noqa: E402
from port_figures import GROUPS, group_of, port_list  # noqa: E402
from sta_figures import InputError, integer, number, rows  # noqa: E402

GENERATOR = "scripts/acceptance/engine_budgets.py"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "engine_budgets.tcl")
MODES = {"func": "constraints/rsp_engine.func.sdc", "shift": "constraints/rsp_engine.shift.sdc"}
CORNERS = ["SS", "FF"]
KINDS = ["setup", "hold"]
FIELDS = {"session": 2, "unannotated": 1, "slack": 2, "port": 4, "worst": 5, "end": 0}
TABLE_START = ".. Engine budget slack table, written by scripts/acceptance/engine_budgets.py up to its end mark"
TABLE_END = ".. End of the engine budget slack table"
BUDGET_TABLE_END = ".. End of the port budget table"
# Columns of the tables: mode, check, corner
COLUMNS = [("func", "setup", "SS"), ("func", "hold", "FF"), ("shift", "setup", "SS"), ("shift", "hold", "FF")]
OTHER_CORNER = {"setup": "FF", "hold": "SS"}


class SessionError(Exception):
    pass


def fail(message):
    print(f"engine_budgets: ERROR {message}")
    sys.exit(2)


def read_session(folder, mode, corner):
    """{port: {direction, loads, value, setup, hold}} of one session, each check as (slack, start, end) or None."""
    ports = {}
    unannotated = None
    for kind, values, where in rows(folder, mode, corner, "figures.tsv", FIELDS):
        if kind == "slack":
            number(values[1], where)
        elif kind == "unannotated":
            unannotated = integer(values[0], where)
        elif kind == "port":
            ports[values[0]] = {"direction": values[1], "loads": integer(values[2], where), "value": values[3]}
        elif kind == "worst":
            if values[0] not in ports or values[1] not in KINDS:
                raise InputError(f"{where}: worst path of an unlisted port or an unknown check")
            path = None if values[2] == "-" else (number(values[2], where), values[3], values[4])
            ports[values[0]][values[1]] = path
    if unannotated is None:
        raise InputError(f"{mode} {corner}: the session gives no annotation count")
    if unannotated:
        raise InputError(f"{mode} {corner}: {unannotated} loaded nets have no parasitics")
    if not ports:
        raise InputError(f"{mode} {corner}: the session lists no port")
    for port, entry in ports.items():
        for kind in KINDS:
            if kind not in entry:
                raise InputError(f"{mode} {corner}: {port} has no {kind} row")
    return ports


def group_slack(ports, mode, corner):
    """{group: {check: path or None, held, unread}}, with the held ports of no group under None.

    A port that is read and free but has no path of a check is an error.
    """
    results = {None: {"held": []}}
    for key, _, _, _ in GROUPS:
        results[key] = {"setup": None, "hold": None, "held": [], "unread": []}
    for port, entry in sorted(ports.items()):
        key = group_of(port, entry["direction"])
        held = entry["direction"] == "input" and entry["value"] in ("0", "1")
        if key is None and not held:
            raise InputError(f"{mode} {corner}: {port} ({entry['direction']}) is in no port group")
        if held:
            results[key]["held"].append(port)
            continue
        if entry["direction"] == "input" and entry["loads"] == 0:
            results[key]["unread"].append(port)
            continue
        for kind in KINDS:
            path = entry[kind]
            if path is None:
                raise InputError(f"{mode} {corner}: no {kind} path runs through {port}, which is read and free")
            if results[key][kind] is None or path[0] < results[key][kind][0]:
                results[key][kind] = path
    return results


def checked_groups(budget_sdc):
    """The budget SDC must give each group a -max and a -min in both modes, and nothing else."""
    budgets = read_budgets(budget_sdc)
    for (mode, direction, side), lines in budgets.items():
        for patterns, _, number_of_line in lines:
            keys = {group_of(pattern.replace("*", "0"), direction) for pattern in patterns}
            if None in keys or len(keys) != 1:
                raise InputError(f"{budget_sdc}:{number_of_line}: {' '.join(patterns)} is no single port group")
    for mode in MODES:
        for key, title, direction, patterns in GROUPS:
            for side in ("max", "min"):
                found = [line for line in budgets.get((mode, direction, side), [])
                         if group_of(line[0][0].replace("*", "0"), direction) == key]
                if len(found) != 1:
                    raise InputError(f"{budget_sdc}: {len(found)} {mode} -{side} budgets for the {title}, one expected")
    return budgets


def run_sessions(arguments, out):
    groups = " ".join(f"{key} {direction} {{{' '.join(patterns)}}}" for key, _, direction, patterns in GROUPS)
    running = []
    for mode, sdc in MODES.items():
        for corner in CORNERS:
            session = os.path.join(out, f"{mode}_{corner}")
            os.makedirs(session, exist_ok=True)
            for name in os.listdir(session):
                os.remove(os.path.join(session, name))
            environment = dict(os.environ, BUDGET_MODE=mode, BUDGET_CORNER=corner, BUDGET_OUT=session,
                               BUDGET_ROOT=ROOT, BUDGET_TOP="rsp_engine", BUDGET_CLOCK_PORT="clk",
                               BUDGET_LIBS=" ".join(libraries(corner, os.path.join(out, "liberty", corner))),
                               BUDGET_NETLIST=os.path.abspath(arguments.netlist),
                               BUDGET_SPEF=os.path.abspath(os.path.join(arguments.parasitics, f"{corner}.spef")),
                               BUDGET_MODE_SDC=sdc, BUDGET_SDC=os.path.abspath(arguments.budgets),
                               BUDGET_GROUPS=groups)
            print(f"engine_budgets: {mode} at {corner}", flush=True)
            with open(os.path.join(session, "sta.log"), "w") as log:
                process = subprocess.Popen(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION],
                                           env=environment, stdout=log, stderr=subprocess.STDOUT)
            running.append((mode, corner, session, process))
    failed = []
    for mode, corner, session, process in running:
        process.wait()
        with open(os.path.join(session, "sta.log")) as log:
            errors = [line.rstrip() for line in log if line.startswith(("engine_budgets error:", "Error"))]
        if process.returncode != 0 or errors:
            failed.append(f"{mode} at {corner} (exit {process.returncode}, {session}/sta.log)"
                          + "".join(f"\n  {line}" for line in errors))
    if failed:
        raise SessionError("sessions failed: " + "; ".join(failed))


def checked_delays(folder, mode, corner, budgets, ports):
    """Each timed port must carry exactly its group's budget on each side, so the budgets replaced the plan's."""
    path = os.path.join(folder, f"{mode}_{corner}", "effective.sdc")
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    delay = re.compile(r"^set_(input|output)_delay (-?[\d.]+) .*-(min|max) .*\[get_ports \{(\S+)\}\]$")
    found = {}
    with open(path) as sdc:
        for line in sdc:
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = delay.match(line.strip())
                if not match:
                    raise InputError(f"{path}: delay not understood: {line.strip()}")
                _, value, side, port = match.groups()
                found.setdefault((port, side), []).append(float(value))
    for port, entry in ports.items():
        key = group_of(port, entry["direction"])
        if key is None or (entry["direction"] == "input" and entry["value"] in ("0", "1")):
            continue
        for side in ("max", "min"):
            values = found.get((port, side), [])
            expected = [value for patterns, value, _ in budgets[(mode, entry["direction"], side)]
                        if group_of(patterns[0].replace("*", "0"), entry["direction"]) == key]
            if values != expected:
                raise InputError(f"{mode} {corner}: {port} has the -{side} delays {values}, the budget is {expected}")


def collect(folder, budget_sdc):
    budgets = checked_groups(budget_sdc)
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            ports = read_session(folder, mode, corner)
            checked_delays(folder, mode, corner, budgets, ports)
            results[(mode, corner)] = group_slack(ports, mode, corner)
    return results


def path_json(path):
    return None if path is None else {"slack": path[0], "start": path[1], "end": path[2]}


def summary(results, arguments, commit):
    groups = []
    misses = []
    for key, title, direction, patterns in GROUPS:
        entry = {"key": key, "title": title, "direction": direction, "ports": patterns, "modes": {}}
        for mode in MODES:
            entry["modes"][mode] = {}
            for corner in CORNERS:
                result = results[(mode, corner)][key]
                entry["modes"][mode][corner] = {kind: path_json(result[kind]) for kind in KINDS}
                entry["modes"][mode][corner].update(held=result["held"], unread=result["unread"])
                for kind in KINDS:
                    path = result[kind]
                    if path is not None and path[0] < 0:
                        misses.append(dict(path_json(path), mode=mode, corner=corner, kind=kind, group=title))
        groups.append(entry)
    untimed = {mode: {reason: sorted({port for corner in CORNERS for result in results[(mode, corner)].values()
                                      for port in result.get(reason, [])})
                      for reason in ("held", "unread")}
               for mode in MODES}
    return {"generator": GENERATOR, "commit": commit, "untimed": untimed, "netlist": shown(arguments.netlist),
            "parasitics": shown(arguments.parasitics), "budgets": shown(arguments.budgets), "modes": MODES,
            "groups": groups, "misses": misses}


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def load(folder):
    """The results that a run wrote, checked for every group, mode and corner."""
    path = os.path.join(folder, "engine_budgets.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist, so the engine was not timed against its budgets")
    try:
        with open(path) as text:
            data = json.load(text)
        for key, title, _, _ in GROUPS:
            group = next(group for group in data["groups"] if group["key"] == key)
            for mode in MODES:
                for corner in CORNERS:
                    for kind in KINDS:
                        group["modes"][mode][corner][kind]
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        raise InputError(f"{path} is not a complete set of results ({error!r})") from None
    return data


def cell(group, mode, kind, corner):
    """One slack as the tables give it, with the other corner's figure where that is worse."""
    result = group["modes"][mode][corner]
    path = result[kind]
    if path is None:
        return "held" if result["held"] else "not read"
    text = f"{path['slack']:.1f}"
    other = group["modes"][mode][OTHER_CORNER[kind]][kind]
    if other is not None and other["slack"] < path["slack"]:
        text += f" ({OTHER_CORNER[kind]} {other['slack']:.1f})"
    return text


def table_rows(data):
    return [[", ".join(f"``{pattern}``" for pattern in group["ports"])]
            + [cell(group, mode, kind, corner) for mode, kind, corner in COLUMNS]
            for group in data["groups"]]


HEADER = ["Ports"] + [f"{mode} {kind} {corner}" for mode, kind, corner in COLUMNS]


def untimed_sentences(data):
    """The ports without a figure, by reason, with the modes in which each set is left out."""
    sentences = []
    for reason, label in (("held", "held by case analysis"), ("unread", "not read inside the engine")):
        modes = {}
        for mode in MODES:
            ports = data["untimed"][mode][reason]
            if ports:
                modes.setdefault(tuple(ports), []).append(mode)
        for ports, found in modes.items():
            verb = "is" if len(ports) == 1 else "are"
            sentences.append(f"In {' and '.join(found)} mode {port_list(ports)} {verb} {label}, so "
                             f"{'it has' if len(ports) == 1 else 'they have'} no figure.")
    return sentences


def miss_text(miss):
    return (f"{miss['mode']} {miss['corner']} {miss['kind']} {miss['group']}: {miss['slack']:.2f} ps "
            f"({miss['start']} to {miss['end']})")


def text_report(data):
    lines = [f"Engine against {data['budgets']}: {data['netlist']}, parasitics {data['parasitics']}, "
             f"commit {data['commit']}", ""]
    for group in data["groups"]:
        for mode in MODES:
            for corner in CORNERS:
                for kind in KINDS:
                    path = group["modes"][mode][corner][kind]
                    figure = "no path" if path is None else f"{path['slack']:8.2f} ps  {path['start']} to {path['end']}"
                    lines.append(f"{group['title']:<24} {mode:<5} {corner} {kind:<5} {figure}")
    lines += [""] + untimed_sentences(data) + [""]
    lines += [f"MISS {miss_text(miss)}" for miss in data["misses"]] or ["No port group misses."]
    return "\n".join(lines) + "\n"


def spec_table(data):
    paragraph = (f"Generated by {GENERATOR} from the engine of commit {data['commit']} ({data['netlist']} with "
                 f"its extracted parasitics), timed alone in OpenSTA against the budget SDC above, which replaces "
                 "the planned port delays in each mode. Each figure is the worst slack (ps) of the paths through "
                 "the group's ports, at the corner named, with the other corner's figure in parentheses where "
                 "that is worse. " + " ".join(untimed_sentences(data)))
    worst = {}
    for miss in data["misses"]:
        worst.setdefault((miss["group"], miss["kind"], miss["corner"]), []).append(miss)
    for (title, kind, corner), found in worst.items():
        figures = " and ".join(f"{miss['slack']:.1f} ps in {miss['mode']} mode" for miss in found)
        paragraph += f" The {title} group misses {kind} at {corner} ({figures})."
    lines = [TABLE_START, "", *textwrap.wrap(paragraph, 96), "",
             ".. list-table:: Engine slack against its port budgets (ps)", "   :header-rows: 1", ""]
    for row in [HEADER] + table_rows(data):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines + ["", TABLE_END])


def write_spec(path, data):
    with open(path) as document:
        text = document.read()
    if text.count(BUDGET_TABLE_END) != 1:
        raise InputError(f"{path} has no single end mark of the port budget table")
    pattern = re.compile(r"\n\n" + re.escape(TABLE_START) + ".*?" + re.escape(TABLE_END), re.S)
    text = pattern.sub("", text)
    if TABLE_START in text or TABLE_END in text:
        raise InputError(f"{path} holds an incomplete engine budget slack table")
    text = text.replace(BUDGET_TABLE_END, BUDGET_TABLE_END + "\n\n" + spec_table(data))
    with open(path, "w") as document:
        document.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/signoff/rsp_engine/layout/final.v")
    parser.add_argument("--parasitics", default="build/signoff/rsp_engine/parasitics", help="folder with CORNER.spef")
    parser.add_argument("--budgets", default="constraints/rsp_engine.budget.sdc")
    parser.add_argument("--out", default="build/acceptance/engine_budgets")
    parser.add_argument("--commit", default="HEAD", help="commit that built the engine")
    parser.add_argument("--reuse", action="store_true", help="read the sessions already in --out")
    parser.add_argument("--spec", nargs="?", const="doc/specification.rst",
                        help="write the slack table below the port budget table of this document")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(arguments.out)
    if os.path.commonpath([out, os.path.abspath("build/signoff")]) == os.path.abspath("build/signoff"):
        fail(f"{arguments.out} lies inside build/signoff, which belongs to sign-off")
    result = subprocess.run(["git", "rev-parse", "--short", "--verify", f"{arguments.commit}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{arguments.commit} is not a commit of this repository")
    commit = result.stdout.strip()

    try:
        if not arguments.reuse:
            for path in [arguments.netlist, arguments.budgets] + [
                    os.path.join(arguments.parasitics, f"{corner}.spef") for corner in CORNERS]:
                if not os.path.isfile(path):
                    raise InputError(f"{path} does not exist")
            checked_groups(arguments.budgets)
            run_sessions(arguments, out)
        data = summary(collect(out, arguments.budgets), arguments, commit)
        if arguments.spec:
            write_spec(arguments.spec, data)
    except (InputError, SessionError, OSError) as error:
        fail(str(error))

    with open(os.path.join(out, "engine_budgets.json"), "w") as text:
        json.dump(data, text, indent=1)
    report = text_report(data)
    with open(os.path.join(out, "engine_budgets.txt"), "w") as text:
        text.write(report)
    print(report, end="")
    print(f"engine_budgets: wrote {shown(out)}/engine_budgets.json and .txt, {len(data['misses'])} misses"
          + (f", and the table in {arguments.spec}" if arguments.spec else ""))


if __name__ == "__main__":
    main()
