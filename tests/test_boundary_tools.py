"""Boundary skew report and tree-stage parasitics: their readings, and failures on bad inputs."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPTS = os.path.join(ROOT, "scripts", "signoff")

# Engine 2's result path of run rsp_top 18 at SS (setup) and a beat register's hold path
SETUP = ["clock", "setup", "813.70", "135.40", "517.37", "590.65", "474.62", "550.05", "htree_root/Y",
         "141.99", "162.62", "u_engine_2/u_output_queue/result_free$_SDFF_PN0_/CLK",
         "u_out_arbiter/g_engine[2].beat_first$_DFF_P_/CLK"]
HOLD = ["clock", "hold", "141.20", "-88.50", "467.90", "542.00", "530.00", "567.00", "htree_root/Y",
        "141.99", "162.62", "u_engine_5/u_output_queue/res_data[67]$_DFF_P_/CLK",
        "u_out_arbiter/g_engine[5].beat_data[67]$_DFF_P_/CLK"]


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write_clocks(folder, rows, end=True):
    session = folder / "func_SS"
    session.mkdir(parents=True, exist_ok=True)
    lines = ["\t".join(["session", "func", "SS"])] + ["\t".join(row) for row in rows]
    if end:
        lines.append("end")
    (session / "boundary_clocks.tsv").write_text("\n".join(lines) + "\n")
    return folder


def test_report_takes_the_clock_share_apart(tmp_path):
    folder = write_clocks(tmp_path, [SETUP, HOLD])
    status, output = run("boundary_skew.py", folder, "--mode", "func", "--corner", "SS")
    assert status == 0, output
    # 135.4 = (590.65 + 517.37) / 2 - (474.62 + 550.05) / 2 + derates + 40, the credit 20.63
    assert "135.4 = nominal  +41.7, derates +53.7, uncertainty +40.0" in output
    assert "credit 20.6 from htree_root/Y" in output
    assert "engine to top, u_output_queue -> u_out_arbiter: 1 paths, 1 over" in output
    assert "func SS hold: 1 paths, 1 over 80 ps" in output


def test_report_fails_on_a_stopped_session(tmp_path):
    folder = write_clocks(tmp_path, [SETUP], end=False)
    status, output = run("boundary_skew.py", folder, "--mode", "func", "--corner", "SS")
    assert status == 2 and "no end mark" in output


def test_report_fails_on_an_unparsed_line(tmp_path):
    folder = write_clocks(tmp_path, [SETUP[:5] + ["fast"] + SETUP[6:]])
    status, output = run("boundary_skew.py", folder, "--mode", "func", "--corner", "SS")
    assert status == 2 and "'fast' is not a number" in output


def test_report_fails_on_a_path_inside_one_level(tmp_path):
    inside = SETUP[:11] + ["u_out_arbiter/res_credit[1]$_SDFF_PN0_/CLK"] + SETUP[12:]
    folder = write_clocks(tmp_path, [inside])
    status, output = run("boundary_skew.py", folder, "--mode", "func", "--corner", "SS")
    assert status == 2 and "does not cross the engine boundary" in output


def test_report_fails_on_a_missing_session(tmp_path):
    folder = write_clocks(tmp_path, [SETUP])
    status, output = run("boundary_skew.py", folder, "--mode", "func")
    assert status == 2 and "func_FF" in output and "does not exist" in output


def write_estimates(folder, tree_nets, htree_nets=None, divider="/"):
    header = f'*SPEF "ieee 1481-1999"\n*DIVIDER {divider}\n*DELIMITER :\n\n'

    def spef(rate, nets):
        return header + "".join(f"*D_NET {net} 1.0\n*CONN\n*I u_engine_0:clk I\n*RES\n1 {net}:0 {net}:1 {rate}\n*END\n\n" for net in nets)

    (folder / "htree_nets.txt").write_text("\n".join(tree_nets) + "\n")
    (folder / "htree.spef").write_text(spef("0.8", htree_nets if htree_nets is not None else ["clk_root", "net1"]))
    (folder / "leaf.spef").write_text(spef("1.0", ["clk_root", "net1"]))


def test_tree_spef_takes_the_htree_nets_from_their_own_estimate(tmp_path):
    write_estimates(tmp_path, ["clk_root"])
    status, output = run("tree_spef.py", tmp_path)
    assert status == 0, output
    text = (tmp_path / "SS.spef").read_text()
    assert "*DIVIDER |" in text
    assert "1 clk_root:0 clk_root:1 0.8" in text and "1 net1:0 net1:1 1.0" in text
    assert (tmp_path / "FF.spef").read_text() == text


def test_tree_spef_fails_on_a_missing_htree_net(tmp_path):
    write_estimates(tmp_path, ["clk_root", "clk_tap_0"])
    status, output = run("tree_spef.py", tmp_path)
    assert status == 2 and "lacks clk_tap_0" in output


def test_tree_spef_fails_on_another_divider(tmp_path):
    write_estimates(tmp_path, ["clk_root"], divider="|")
    status, output = run("tree_spef.py", tmp_path)
    assert status == 2 and "DIVIDER" in output
