"""The engine's slack against its budget SDC is read strictly, and its misses are shown."""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "acceptance", "engine_budgets.py")
BUDGETS = os.path.join(ROOT, "constraints", "rsp_engine.budget.sdc")
sys.path.insert(0, os.path.join(ROOT, "scripts", "acceptance"))
sys.path.insert(0, os.path.join(ROOT, "scripts", "signoff"))
import engine_budgets  # noqa: E402
from port_figures import group_of  # noqa: E402

# One port of each group, with the scan enable held and a reserved segment bit unread
PORTS = [
    ("seg_valid", "input", "1", "X"),
    ("seg_data[48]", "input", "0", "X"),
    ("seg_credit", "output", "0", "X"),
    ("cfg_req_valid", "input", "1", "X"),
    ("cfg_rsp_valid", "output", "0", "X"),
    ("res_credit", "input", "1", "X"),
    ("res_valid", "output", "0", "X"),
    ("rst_n", "input", "1", "X"),
    ("scan_en", "input", "1", "0"),
    ("scan_in[0]", "input", "1", "X"),
    ("scan_out[0]", "output", "0", "X"),
]


def write_sessions(folder):
    budgets = engine_budgets.checked_groups(BUDGETS)
    for mode in engine_budgets.MODES:
        for corner in engine_budgets.CORNERS:
            session = folder / f"{mode}_{corner}"
            session.mkdir(parents=True)
            figures = [f"session\t{mode}\t{corner}", "unannotated\t0", "slack\tsetup\t30.00", "slack\thold\t5.00"]
            delays = []
            for port, direction, loads, value in PORTS:
                figures.append(f"port\t{port}\t{direction}\t{loads}\t{value}")
                timed = (loads != "0" or direction == "output") and value == "X"
                for kind in engine_budgets.KINDS:
                    path = f"25.00\t{port}\tu_reg/D" if timed else "-\t-\t-"
                    figures.append(f"worst\t{port}\t{kind}\t{path}")
                if value != "X":
                    continue
                key = group_of(port, direction)
                for side in ("max", "min"):
                    value_ps = next(value for patterns, value, _ in budgets[(mode, direction, side)]
                                    if group_of(patterns[0].replace("*", "0"), direction) == key)
                    delays.append(f"set_{direction}_delay {value_ps:.4f} -clock [get_clocks {{core_clk}}] -{side} "
                                  f"-add_delay -reference_pin [get_pins {{u_reg/CLK}}] [get_ports {{{port}}}]")
            (session / "figures.tsv").write_text("\n".join(figures + ["end"]) + "\n")
            (session / "effective.sdc").write_text("\n".join(delays) + "\n")
    return folder


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


@pytest.fixture
def sessions(tmp_path):
    return write_sessions(tmp_path / "out")


def test_good_sessions_give_every_group(sessions):
    status, output = run("--reuse", "--out", sessions)
    assert status == 0, output
    data = json.loads((sessions / "engine_budgets.json").read_text())
    assert len(data["groups"]) == 9
    assert data["untimed"]["func"] == {"held": ["scan_en"], "unread": ["seg_data[48]"]}
    assert "No port group misses." in (sessions / "engine_budgets.txt").read_text()


def test_a_miss_is_printed(sessions):
    edit(sessions / "func_FF" / "figures.tsv", "worst\tres_valid\thold\t25.00", "worst\tres_valid\thold\t-24.90")
    status, output = run("--reuse", "--out", sessions)
    assert status == 0, output
    assert "MISS func FF hold result link: -24.90 ps" in output


@pytest.mark.parametrize("session, old, new, message", [
    ("shift_SS", "worst\trst_n\tsetup\t25.00", "worst\trst_n\tsetup\tslack", "'slack' is not a number"),
    ("func_SS", "end\n", "", "no end mark"),
    ("shift_FF", "worst\tres_credit\thold\t25.00\tres_credit\tu_reg/D", "worst\tres_credit\thold\t-\t-\t-",
     "no hold path runs through res_credit"),
    ("func_FF", "unannotated\t0", "unannotated\t3", "3 loaded nets have no parasitics"),
    ("func_FF", "port\tseg_credit\toutput", "port\tseg_credit\tinput", "seg_credit (input) is in no port group"),
])
def test_a_bad_report_fails(sessions, session, old, new, message):
    edit(sessions / session / "figures.tsv", old, new)
    status, output = run("--reuse", "--out", sessions)
    assert status == 2, output
    assert message in output
    assert not (sessions / "engine_budgets.json").exists()


def test_a_planned_delay_left_beside_the_budget_fails(sessions):
    path = sessions / "func_SS" / "effective.sdc"
    path.write_text(path.read_text() + "set_input_delay 400.0000 -clock [get_clocks {core_clk}] -max -add_delay "
                    "-reference_pin [get_pins {u_reg/CLK}] [get_ports {seg_valid}]\n")
    status, output = run("--reuse", "--out", sessions)
    assert status == 2, output
    # The budget is the committed SDC's, whatever its value
    assert re.search(r"seg_valid has the -max delays \[(\d+\.0), 400\.0\], the budget is \[\1\]", output), output


def test_a_missing_spef_fails_before_any_session(tmp_path):
    netlist = tmp_path / "final.v"
    netlist.write_text("module rsp_engine ();\nendmodule\n")
    (tmp_path / "parasitics").mkdir()
    (tmp_path / "parasitics" / "SS.spef").write_text("")
    status, output = run("--netlist", netlist, "--parasitics", tmp_path / "parasitics", "--out", tmp_path / "out")
    assert status == 2, output
    assert "parasitics/FF.spef does not exist" in output


def test_output_under_sign_off_is_refused(tmp_path):
    status, output = run("--reuse", "--out", "build/signoff/engine_budgets")
    assert status == 2, output
    assert "belongs to sign-off" in output


def test_the_specification_table_follows_the_budget_table(sessions, tmp_path):
    document = tmp_path / "specification.rst"
    document.write_text(f"Budgets\n\n{engine_budgets.BUDGET_TABLE_END}\n\nLatency\n")
    for _ in range(2):
        status, output = run("--reuse", "--out", sessions, "--spec", document)
        assert status == 0, output
    text = document.read_text()
    assert text.count(engine_budgets.TABLE_START) == 1
    assert text.index(engine_budgets.BUDGET_TABLE_END) < text.index(engine_budgets.TABLE_START)
    assert text.index(engine_budgets.TABLE_END) < text.index("Latency")
    assert "``res_valid``, ``res_first``, ``res_data[*]``" in text
