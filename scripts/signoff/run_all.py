#!/usr/bin/env python3
"""Whole sign-off: the sign-off command at each level, then the project's own scripts, in one summary."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join("scripts", "signoff")
LEVELS = ["rsp_engine", "rsp_top"]


def odb_of(config_name):
    with open(os.path.join(ROOT, "signoff", f"{config_name}.toml"), "rb") as config:
        settings = tomllib.load(config)
    names = settings.get("vars", {})

    def expand(path):
        return re.sub(r"\$(\w+)", lambda match: names[match.group(1)], path)

    return expand(settings["files"]["odb"]), expand(settings["files"]["synth"])


def pending_keys():
    keys = set()
    with open(os.path.join(ROOT, "signoff", "pending")) as rows:
        for row in rows:
            if row.strip() and not row.startswith("#"):
                keys.add(row.split()[0])
    return keys


def run(command, log):
    """Exit status and last line of a command, with its output kept in a log."""
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        lines = [line.rstrip() for line in output if line.strip()]
    last = lines[-1] if lines else "(no output)"
    print(f"  {last}", flush=True)
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="signoff", help="the sign-off command")
    parser.add_argument("--out", default="build/signoff")
    parser.add_argument("--skip-command", action="store_true",
                        help="judge the levels' last runs under --out without running the command again")
    parser.add_argument("--variant", default="",
                        help="judge the configurations LEVEL-VARIANT (for example leakage), whose "
                             "script rows are pending as VARIANT:KEY")
    arguments = parser.parse_args()
    suffix = f"-{arguments.variant}" if arguments.variant else ""
    configs = {level: level + suffix for level in LEVELS}
    out = os.path.join(ROOT, arguments.out)
    logs = os.path.join(out, "scripts")
    os.makedirs(logs, exist_ok=True)
    python = sys.executable
    rows = []

    # Sign-off command at each level
    for level in LEVELS:
        level = configs[level]
        level_out = os.path.join(arguments.out, level)
        if arguments.skip_command:
            report = os.path.join(ROOT, level_out, "report.json")
            if os.path.isfile(report):
                with open(report) as text:
                    last = f"SIGNOFF {json.load(text).get('verdict', 'ERROR')} (last run)"
            else:
                last = f"{report} does not exist"
        else:
            _, last = run([arguments.signoff, "run", f"signoff/{level}.toml", "--out", level_out],
                          os.path.join(logs, f"{level}.log"))
        verdict = last.split()[1] if last.startswith("SIGNOFF ") and len(last.split()) > 1 else "ERROR"
        rows.append((f"signoff {level}", verdict, last, None))

    engine_odb, engine_synth = odb_of(configs["rsp_engine"])
    top_odb, _ = odb_of(configs["rsp_top"])
    engine_synth_odb = os.path.join(os.path.dirname(engine_synth), "1_synth.odb")
    engine_out = os.path.join(arguments.out, configs["rsp_engine"])
    top_out = os.path.join(arguments.out, configs["rsp_top"])
    flat = os.path.join(arguments.out, "flat" + suffix)
    logs = os.path.join(logs, arguments.variant) if arguments.variant else logs
    os.makedirs(logs, exist_ok=True)

    # Flat sessions, then the scripts that read them
    status, last = run([python, f"{HERE}/flat_sta.py",
                        "--top-netlist", f"{top_out}/layout/final.v",
                        "--engine-netlist", f"{engine_out}/layout/final.v",
                        "--top-parasitics", f"{top_out}/parasitics",
                        "--engine-parasitics", f"{engine_out}/parasitics",
                        "--out", flat], os.path.join(logs, "flat_sta.log"))
    if status != 0:
        rows.append(("flat sessions", "ERROR", last, None))

    scripts = [
        ("flat_timing", [f"{HERE}/flat_timing.py", flat]),
        ("insertion_delay", [f"{HERE}/clock_insertion.py", flat]),
        ("clock_skew_hierarchy", [f"{HERE}/clock_skew.py", flat]),
        ("tap_spread", [f"{HERE}/tap_spread.py", flat]),
        ("hold_buffer_area", [f"{HERE}/hold_buffers.py", f"rsp_engine={engine_odb}", f"rsp_top={top_odb}"]),
        ("slvt_share", [f"{HERE}/slvt_share.py", f"rsp_engine={engine_odb}", f"rsp_top={top_odb}"]),
        ("scan_chains", [f"{HERE}/scan_chains.py", "--engine", engine_odb, "--top", top_odb]),
        ("engine_utilization", [f"{HERE}/utilization.py", "--synth", engine_synth_odb, "--final", engine_odb]),
    ]
    for key, command in scripts:
        status, last = run([python] + command, os.path.join(logs, f"{key}.log"))
        verdict = {0: "PASS", 1: "FAIL"}.get(status, "ERROR")
        rows.append((key, verdict, last, f"{arguments.variant}:{key}" if arguments.variant else key))

    # A miss stands open while its key is pending. A script that could not run is never open.
    pending = pending_keys()
    for index, (name, verdict, last, key) in enumerate(rows):
        if verdict == "FAIL" and key in pending:
            rows[index] = (name, "OPEN", last, key)
    stale = [key for name, verdict, last, key in rows if key in pending and verdict == "PASS"]

    if all(verdict == "PASS" for _, verdict, _, _ in rows) and not stale:
        overall = "SIGNED OFF"
    elif all(verdict in ("PASS", "OPEN") for _, verdict, _, _ in rows) and not stale:
        overall = "OPEN"
    else:
        overall = "FAIL"

    lines = [f"{name:24} {verdict:8} {last}" for name, verdict, last, _ in rows]
    lines += [f"pending lists {key}, which now passes: remove its row" for key in stale]
    lines.append(f"SIGNOFF SUMMARY {overall}")
    with open(os.path.join(out, f"summary{suffix}.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if overall in ("SIGNED OFF", "OPEN") else 1)


if __name__ == "__main__":
    main()
