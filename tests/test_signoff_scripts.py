"""The project's own sign-off scripts fail on bad inputs and pass on good ones."""

import json
import os
import re
import shutil
import subprocess
import sys

import pytest
from test_engine_budgets import write_sessions

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPTS = os.path.join(ROOT, "scripts", "signoff")
SESSIONS = os.path.join(ROOT, "tests", "cases", "flat_sessions")
LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"

needs_openroad = pytest.mark.skipif(shutil.which("openroad") is None, reason="OpenROAD is not installed")
needs_sta = pytest.mark.skipif(shutil.which("sta") is None, reason="OpenSTA is not installed")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def sessions(tmp_path):
    folder = tmp_path / "flat"
    shutil.copytree(SESSIONS, folder)
    return folder


def edit(folder, session, old, new, name="figures.tsv"):
    path = folder / session / name
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


# Flat sessions

@pytest.mark.parametrize("script", ["flat_timing.py", "clock_insertion.py", "clock_skew.py", "tap_spread.py"])
def test_good_sessions_pass(script):
    status, output = run(script, SESSIONS)
    assert status == 0, output
    assert ": PASS " in output


def test_flat_timing_fails_on_negative_hold(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_FF", "slack\thold\t2.54\t0.00\t0", "slack\thold\t-6.30\t-41.70\t9")
    status, output = run("flat_timing.py", folder)
    assert status == 1, output
    assert "flat_timing: FAIL" in output and "func FF hold" in output


def test_flat_timing_fails_on_unannotated_nets(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "shift_SS", "unannotated\t0", "unannotated\t12")
    status, output = run("flat_timing.py", folder)
    assert status == 2, output
    assert "12 loaded nets have no parasitics" in output


def test_flat_timing_fails_on_a_stopped_session(tmp_path):
    folder = sessions(tmp_path)
    path = folder / "func_SS" / "figures.tsv"
    path.write_text(path.read_text().replace("end\n", ""))
    status, output = run("flat_timing.py", folder)
    assert status == 2, output
    assert "no end mark" in output


def test_flat_timing_fails_on_a_missing_session(tmp_path):
    folder = sessions(tmp_path)
    shutil.rmtree(folder / "shift_FF")
    status, output = run("flat_timing.py", folder)
    assert status == 2, output
    assert "shift_FF/figures.tsv does not exist" in output


def test_flat_timing_fails_on_an_unparsed_line(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_SS", "slack\tsetup\t12.50", "slack\tsetup\tNaN ps")
    status, output = run("flat_timing.py", folder)
    assert status == 2, output
    assert "is not a number" in output


def test_flat_timing_fails_without_boundary_paths(tmp_path):
    folder = sessions(tmp_path)
    path = folder / "func_SS" / "figures.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if not line.startswith("path\tboundary_hold")))
    status, output = run("flat_timing.py", folder)
    assert status == 2, output
    assert "no hold path crosses the engine boundary" in output


def test_insertion_fails_over_the_limit(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_SS", "549.10\t606.90", "584.25\t645.75")
    status, output = run("clock_insertion.py", folder)
    assert status == 1, output
    assert "insertion_delay: FAIL" in output and "core_clk SS 615" in output


def test_insertion_fails_on_a_clock_without_limit(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_FF", "\taxi_clk\t", "\tshift_clk\t")
    status, output = run("clock_insertion.py", folder)
    assert status == 2, output
    assert "clock shift_clk has no limit" in output


def test_insertion_fails_on_an_unclocked_sink(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_SS", "unclocked\t0", "unclocked\t3")
    status, output = run("clock_insertion.py", folder)
    assert status == 2, output
    assert "3 clock pins have no rising clock arrival" in output


def test_skew_fails_on_spread(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_SS", "513.00\t567.00", "418.00\t462.00")
    status, output = run("clock_skew.py", folder)
    assert status == 1, output
    assert "clock_skew_hierarchy: FAIL" in output and "core_clk SS spread 138" in output


def test_skew_fails_on_a_boundary_path(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_FF", "boundary_hold\t11.53\t27.50", "boundary_hold\t11.53\t104.00")
    status, output = run("clock_skew.py", folder)
    assert status == 1, output
    assert "boundary FF 104" in output


def test_skew_judges_the_checks_clock_share_not_clk_skew(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_FF", "boundary_hold\t11.53\t27.50\t-3.50", "boundary_hold\t11.53\t-60.00\t-140.00")
    status, output = run("clock_skew.py", folder)
    assert status == 0, output
    assert "worst skew -60.0 ps (OpenSTA's clk_skew -140.0 ps)" in output and "boundary FF 60" in output


GATING_ROW = ("path\tboundary_setup\t69.50\t198.30\t198.30\tcore_clk\tcore_clk\t"
              "u_engine_7/u_config/cfg_rsp_valid$_SDFF_PN0_/QN\tu_cfg_bridge.u_response_gate.u_icg/{pin}\n")


def test_skew_leaves_clock_gate_enables_out(tmp_path):
    folder = sessions(tmp_path)
    path = folder / "func_SS" / "figures.tsv"
    path.write_text(path.read_text().replace("\nend\n", "\n" + GATING_ROW.format(pin="ENA") + "end\n"))
    status, output = run("clock_skew.py", folder)
    assert status == 0, output
    assert "boundary SS 198" not in output


def test_skew_fails_on_the_same_path_into_a_register(tmp_path):
    folder = sessions(tmp_path)
    path = folder / "func_SS" / "figures.tsv"
    path.write_text(path.read_text().replace("\nend\n", "\n" + GATING_ROW.format(pin="D") + "end\n"))
    status, output = run("clock_skew.py", folder)
    assert status == 1, output
    assert "boundary SS 198" in output


def test_tap_spread_fails_on_a_late_tap(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_FF", "htree_tap_4\tcore_clk\t165.51\t182.93", "htree_tap_4\tcore_clk\t175.98\t194.50")
    status, output = run("tap_spread.py", folder)
    assert status == 1, output
    assert "tap_spread: FAIL" in output and "func FF: spread 16.6 ps" in output


def test_tap_spread_fails_on_a_tap_that_feeds_the_wrong_engine(tmp_path):
    folder = sessions(tmp_path)
    edit(folder, "func_SS", "clk_tap_6\tu_engine_6/clk", "clk_tap_6\tu_engine_5/clk")
    status, output = run("tap_spread.py", folder)
    assert status == 1, output
    assert "htree_tap_6 reaches ['u_engine_5/clk']" in output


def test_tap_spread_fails_without_taps(tmp_path):
    folder = sessions(tmp_path)
    path = folder / "func_SS" / "figures.tsv"
    lines = [line for line in path.read_text().splitlines(True) if not line.startswith("tap\t")]
    path.write_text("".join(line.replace("taps\t9", "taps\t0") for line in lines))
    status, output = run("tap_spread.py", folder)
    assert status == 2, output
    assert "no tap buffer carries core_clk" in output


def test_flat_sta_fails_on_a_missing_spef(tmp_path):
    top = tmp_path / "top"
    top.mkdir()
    (top / "SS.spef").write_text("")
    netlist = tmp_path / "top.v"
    netlist.write_text("")
    status, output = run("flat_sta.py", "--top-netlist", netlist, "--engine-netlist", netlist,
                         "--top-parasitics", top, "--engine-parasitics", tmp_path / "engine",
                         "--out", tmp_path / "out")
    assert status == 2, output
    assert "engine/SS.spef does not exist" in output


@needs_sta
def test_flat_session_fails_on_a_missing_engine_copy(tmp_path):
    (tmp_path / "engine.v").write_text(
        "module rsp_engine (clk, d, q);\n input clk;\n input d;\n output q;\n"
        " DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q));\nendmodule\n")
    (tmp_path / "top.v").write_text(
        "module rsp_top (clk, d, q);\n input clk;\n input d;\n output q;\n"
        " rsp_engine u_engine_0 (.clk(clk), .d(d), .q(q));\nendmodule\n")
    for level in ("top", "engine"):
        (tmp_path / level).mkdir()
        (tmp_path / level / "SS.spef").write_text("")
    status, output = run("flat_sta.py", "--top-netlist", tmp_path / "top.v", "--engine-netlist", tmp_path / "engine.v",
                         "--top-parasitics", tmp_path / "top", "--engine-parasitics", tmp_path / "engine",
                         "--corner", "SS", "--mode", "func=constraints/rsp_top.func.sdc", "--out", tmp_path / "out")
    assert status == 2, output
    assert "1 instances of rsp_engine, 8 expected" in output



# Acceptance record and port budgets

ACCEPTANCE = os.path.join("..", "acceptance")
PORT_SESSIONS = os.path.join(ROOT, "tests", "cases", "engine_ports")


def port_sessions(tmp_path):
    """The flat session figures with engine pin figures beside them."""
    folder = sessions(tmp_path)
    for session in os.listdir(PORT_SESSIONS):
        shutil.copy(os.path.join(PORT_SESSIONS, session, "engine_ports.tsv"), folder / session)
    return folder


def drop_rows(folder, session, name, start):
    path = folder / session / name
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith(start)))


def write_budgets(tmp_path, folder):
    sdc = tmp_path / "rsp_engine.budget.sdc"
    status, output = run(f"{ACCEPTANCE}/port_budgets.py", folder, "--run", "rsp_top 1", "--commit", "HEAD",
                         "--sdc", sdc, "--spec", "none")
    assert status == 0, output
    return sdc


def engine_slack(tmp_path):
    """Results of scripts/acceptance/engine_budgets.py on made-up sessions."""
    folder = write_sessions(tmp_path / "engine_budgets")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "acceptance", "engine_budgets.py"),
                             "--reuse", "--out", folder], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


def write_record(tmp_path, folder, budgets=None):
    levels = ["--engine-budgets", budgets or engine_slack(tmp_path)]
    for level in ("top", "engine"):
        (tmp_path / level).mkdir()
        for name, text in (("6_1_fill.odb", ""), ("6_final.v", "module rsp_top ();\nendmodule\n"), ("6_final.spef", "")):
            (tmp_path / level / name).write_text(text)
        levels += [f"--{level}-results", tmp_path / level]
    out = tmp_path / "record.rst"
    status, output = run(f"{ACCEPTANCE}/record.py", "--run", "rsp_top 1", "--commit", "HEAD", *levels,
                         "--flat", folder, "--reuse", "--out", out)
    return status, output, out


def test_budgets_pass_on_the_sessions_they_come_from(tmp_path):
    folder = port_sessions(tmp_path)
    sdc = write_budgets(tmp_path, folder)
    text = sdc.read_text()
    assert text.startswith("# Generated by scripts/acceptance/port_budgets.py")
    assert "set_output_delay {*}$outside -min" in text and "get_clocks -quiet shift_clk" in text
    status, output = run("port_budget_check.py", folder, "--budgets", sdc)
    assert status == 0, output
    assert "port_budgets: PASS" in output


def test_max_budgets_carry_the_leakage_allowance(tmp_path):
    text = write_budgets(tmp_path, port_sessions(tmp_path)).read_text()
    pairs = re.findall(r"# -max: .*?, (-?[0-9.]+) ps, plus 5\n.*? -max (-?[0-9]+) ", text)
    assert len(pairs) == 18, text
    # The comment gives the figure to 0.1 ps, the budget rounds the exact one up.
    for figure, budget in pairs:
        assert float(figure) + 5 - 0.05 <= int(budget) < float(figure) + 5 + 1.05


def late_input(folder, sdc):
    edit(folder, "func_SS", "u_engine_3\tseg_data[5]\tinput\tmax\tcore_clk\t",
         "u_engine_3\tseg_data[5]\tinput\tmax\tcore_clk\t1", "engine_ports.tsv")


def unread_budget(folder, sdc):
    sdc.write_text(sdc.read_text().replace("$outside -max", "$outside -add_delay -max", 1))


def stopped_session(folder, sdc):
    drop_rows(folder, "shift_FF", "engine_ports.tsv", "end")


@pytest.mark.parametrize("change, status, message", [
    (late_input, 1, "port_budgets: FAIL 1 pin figures over their budget"),
    (late_input, 1, "over budget: func seg_data[5] of u_engine_3 at SS -max"),
    (unread_budget, 2, "budget not understood"),
    (stopped_session, 2, "no end mark"),
])
def test_budget_check_fails(tmp_path, change, status, message):
    folder = port_sessions(tmp_path)
    sdc = write_budgets(tmp_path, folder)
    change(folder, sdc)
    result, output = run("port_budget_check.py", folder, "--budgets", sdc)
    assert result == status, output
    assert message in output


def test_budgets_fail_on_an_untimed_pin(tmp_path):
    folder = port_sessions(tmp_path)
    drop_rows(folder, "func_FF", "engine_ports.tsv", "port\tu_engine_1\tres_credit\tinput\tmin")
    status, output = run(f"{ACCEPTANCE}/port_budgets.py", folder, "--run", "rsp_top 1", "--commit", "HEAD",
                         "--sdc", tmp_path / "out.sdc", "--spec", "none")
    assert status == 2, output
    assert "res_credit of u_engine_1 has no min arrival time" in output


def test_record_holds_every_figure(tmp_path):
    status, output, out = write_record(tmp_path, port_sessions(tmp_path))
    assert status == 0, output
    text = out.read_text()
    assert "Generated by scripts/acceptance/record.py" in text
    assert "``htree_tap_8``" in text and "``u_engine_7``" in text
    assert "tap spread" not in text


def test_record_carries_the_engine_against_its_budgets(tmp_path):
    status, output, out = write_record(tmp_path, port_sessions(tmp_path))
    assert status == 0, output
    text = out.read_text()
    assert "Engine against its budget SDC" in text and "func hold FF" in text
    assert "scan_en is held by case analysis" in text


def test_record_fails_without_the_engine_budget_results(tmp_path):
    status, output, out = write_record(tmp_path, port_sessions(tmp_path), tmp_path / "none")
    assert status == 2, output
    assert "engine_budgets.json does not exist" in output
    assert not out.exists()


def test_record_fails_without_a_boundary_path(tmp_path):
    folder = port_sessions(tmp_path)
    drop_rows(folder, "shift_FF", "engine_ports.tsv", "boundary\tu_engine_5\tfrom\thold")
    status, output, out = write_record(tmp_path, folder)
    assert status == 2, output
    assert "shift FF: no hold path of u_engine_5 runs from the top" in output
    assert not out.exists()


def test_record_fails_on_a_missing_tap(tmp_path):
    folder = port_sessions(tmp_path)
    drop_rows(folder, "func_FF", "figures.tsv", "tap\thtree_tap_8")
    edit(folder, "func_FF", "taps\t9", "taps\t8")
    status, output, _ = write_record(tmp_path, folder)
    assert status == 2, output
    assert "func FF: htree_tap_8 has no core_clk arrival" in output


# Databases

BUILDER = r"""
import json
import sys

import odb

spec = json.load(open(sys.argv[1]))
database = odb.dbDatabase.create()
for lef in spec["lefs"]:
    odb.read_lef(database, lef)
chip = odb.dbChip_create(database, database.getTech())
block = odb.dbBlock_create(chip, spec["name"])
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, spec["core_um"][0] * dbu, spec["core_um"][1] * dbu))
block.setCoreArea(odb.Rect(0, 0, spec["core_um"][0] * dbu, spec["core_um"][1] * dbu))
for name, master in spec["cells"]:
    odb.dbInst_create(block, database.findMaster(master), name)
for name, pins, ports in spec["nets"]:
    net = odb.dbNet_create(block, name)
    for inst, pin in pins:
        block.findInst(inst).findITerm(pin).connect(net)
    for port, direction in ports:
        odb.dbBTerm_create(net, port).setIoType(direction)
odb.write_db(database, sys.argv[2])
"""

TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
LEFS = [TECH_LEF] + [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "SL")]


def database(tmp_path, name, cells, nets=(), core_um=(20, 20), lefs=LEFS):
    spec = tmp_path / f"{name}.json"
    spec.write_text(json.dumps({"name": name, "lefs": lefs, "cells": cells, "nets": nets, "core_um": core_um}))
    builder = tmp_path / "builder.py"
    builder.write_text(BUILDER)
    path = tmp_path / f"{name}.odb"
    result = subprocess.run(["openroad", "-python", "-exit", str(builder), str(spec), str(path)],
                            capture_output=True, text=True)
    assert result.returncode == 0 and path.exists(), result.stdout + result.stderr
    return path


def chain(length, broken_at=None):
    """Cells and nets of one scan chain of scan flops from scan_in[0] to scan_out[0]."""
    cells = [(f"flop{index}", "SDFHx1_ASAP7_75t_R") for index in range(length)]
    nets = [("scan_in_0", [("flop0", "SI")], [("scan_in[0]", "INPUT")])]
    for index in range(length - 1):
        if index != broken_at:
            nets.append((f"link{index}", [(f"flop{index}", "QN"), (f"flop{index + 1}", "SI")], []))
    nets.append(("scan_out_0", [(f"flop{length - 1}", "QN")], [("scan_out[0]", "OUTPUT")]))
    return cells, nets


@needs_openroad
def test_hold_buffers_fail_over_ten_percent(tmp_path):
    cells = [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(2)]
    cells += [(f"logic{index}", "BUFx2_ASAP7_75t_R") for index in range(8)]
    path = database(tmp_path, "level", cells)
    status, output = run("hold_buffers.py", f"rsp_engine={path}")
    assert status == 1, output
    assert "rsp_engine: 2 hold buffers" in output and "hold_buffer_area: FAIL rsp_engine 20.00%" in output


@needs_openroad
def test_hold_buffers_fail_on_a_missing_database(tmp_path):
    status, output = run("hold_buffers.py", f"rsp_top={tmp_path / 'none.odb'}")
    assert status == 2, output
    assert "hold_buffer_area: ERROR" in output and "does not exist" in output


@needs_openroad
def test_slvt_share_fails_over_35_percent(tmp_path):
    cells = [(f"fast{index}", "INVx1_ASAP7_75t_SL") for index in range(4)]
    cells += [(f"slow{index}", "INVx1_ASAP7_75t_R") for index in range(6)]
    path = database(tmp_path, "level", cells)
    status, output = run("slvt_share.py", f"rsp_top={path}")
    assert status == 1, output
    assert "rsp_top: 4 of 10 cells SLVT" in output and "slvt_share: FAIL rsp_top 40.00%" in output


@needs_openroad
def test_scan_chain_fails_over_800_flops(tmp_path):
    cells, nets = chain(801)
    path = database(tmp_path, "engine", cells, nets)
    status, output = run("scan_chains.py", "--engine", path, "--engine-chains", 1)
    assert status == 1, output
    assert "engine chain 0 holds 801 flops" in output


@needs_openroad
def test_scan_chain_fails_on_a_break(tmp_path):
    cells, nets = chain(20, broken_at=11)
    path = database(tmp_path, "engine", cells, nets)
    status, output = run("scan_chains.py", "--engine", path, "--engine-chains", 1)
    assert status == 2, output
    assert "scan_in[0] ends on an unconnected pin after 12 flops" in output


ENGINE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rsp_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0 0.1 0.1 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1 0 1.1 0.1 ;
    END
  END scan_out[0]
END rsp_engine
END LIBRARY
"""

TOP_SDC = """create_clock -name core_clk -period 1250 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \\
  [get_pins u_gate/GCLK]
"""


def top_with_branches(tmp_path, latch_clock=None):
    """An engine of one chain and a top whose own chain runs from two flops behind the divider's
    gate into two on clk, with a lockup latch on latch_clock at the crossing if one is named."""
    engine_cells, engine_nets = chain(4)
    engine = database(tmp_path, "engine", engine_cells, engine_nets)
    lef = tmp_path / "rsp_engine.lef"
    lef.write_text(ENGINE_LEF)

    cells = [("u_engine_0", "rsp_engine"), ("u_gate", "ICGx1_ASAP7_75t_R")]
    cells += [(name, "SDFHx1_ASAP7_75t_R") for name in ("axi0", "axi1", "core0", "core1")]
    clocks = {"clk": [("u_gate", "CLK"), ("core0", "CLK"), ("core1", "CLK")],
              "axi_clk": [("u_gate", "GCLK"), ("axi0", "CLK"), ("axi1", "CLK")]}
    crossing = [("axi1", "QN"), ("core0", "SI")]
    links = []
    if latch_clock:
        cells.append(("lockup", "DLLx1_ASAP7_75t_R"))
        clocks[latch_clock].append(("lockup", "CLK"))
        crossing = [("axi1", "QN"), ("lockup", "D")]
        links.append(("after_lockup", [("lockup", "Q"), ("core0", "SI")], []))
    nets = [("clk", clocks["clk"], [("clk", "INPUT")]), ("axi_clk", clocks["axi_clk"], []),
            ("scan_in_0", [("u_engine_0", "scan_in[0]")], [("scan_in[0]", "INPUT")]),
            ("scan_out_0", [("u_engine_0", "scan_out[0]")], [("scan_out[0]", "OUTPUT")]),
            ("scan_in_1", [("axi0", "SI")], [("scan_in[1]", "INPUT")]),
            ("link0", [("axi0", "QN"), ("axi1", "SI")], []),
            ("crossing", crossing, []),
            ("link2", [("core0", "QN"), ("core1", "SI")], []),
            ("scan_out_1", [("core1", "QN")], [("scan_out[1]", "OUTPUT")])] + links
    top = database(tmp_path, "top", cells, nets, lefs=LEFS + [str(lef)])
    sdc = tmp_path / "top.sdc"
    sdc.write_text(TOP_SDC)
    return run("scan_chains.py", "--engine", engine, "--top", top, "--top-sdc", sdc,
               "--engine-chains", 1, "--top-chains", 1)


@needs_openroad
def test_scan_chain_fails_across_clock_branches(tmp_path):
    status, output = top_with_branches(tmp_path)
    assert status == 1, output
    assert "chain 1: 4 flops on axi_clk, core_clk" in output
    assert "top chain 1 crosses from axi_clk (axi1) to core_clk (core0) without a lockup latch on axi_clk" in output


@needs_openroad
def test_scan_chain_fails_with_a_lockup_latch_on_the_capturing_branch(tmp_path):
    status, output = top_with_branches(tmp_path, latch_clock="clk")
    assert status == 1, output
    assert "without a lockup latch on axi_clk" in output


@needs_openroad
def test_scan_chain_passes_with_a_lockup_latch_on_the_launching_branch(tmp_path):
    status, output = top_with_branches(tmp_path, latch_clock="axi_clk")
    assert status == 0, output
    assert "chain 1: 4 flops on axi_clk, core_clk, 1 lockup latch" in output


@needs_openroad
def test_utilization_fails_away_from_the_start(tmp_path):
    lefs = LEFS + [os.path.join(LEF_DIR, "fakeram_256x64.lef")]
    cells = [("u_macro", "fakeram_256x64")] + [(f"logic{index}", "BUFx2_ASAP7_75t_R") for index in range(10)]
    synth = database(tmp_path, "synth", cells, core_um=(40, 60), lefs=lefs)
    status, output = run("utilization.py", "--synth", synth, "--final", synth)
    assert status == 1, output
    assert "engine_utilization: FAIL" in output
