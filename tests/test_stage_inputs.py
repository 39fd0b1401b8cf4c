"""A stage runs again exactly when the content of its inputs changes."""

import io
import json
import os
import shutil
import sys
import textwrap

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import stage_inputs  # noqa: E402
from stage_inputs import InputError, make_flags  # noqa: E402

# Answers the settings query the way the flow's make does, from a JSON file of values and
# the variables of its own command line and MAKEFLAGS
MAKE_STUB = textwrap.dedent("""\
    import json, os, re, sys
    values = json.load(open(sys.argv[1]))
    arguments = sys.argv[2:]
    for word in os.environ.get("MAKEFLAGS", "").partition(" -- ")[2].split() + arguments:
        match = re.fullmatch(r"([A-Z_][A-Z0-9_]*)=(.*)", word)
        if match:
            values[match.group(1)] = match.group(2)
    rule = arguments[arguments.index("--eval") + 1]
    for name in re.search(r"foreach name,([^,]*),", rule).group(1).split():
        print(f"@@{name}={values.get(name, '')}")
""")

VARIABLES = textwrap.dedent("""\
    VERILOG_FILES: {stages: [synth]}
    SDC_FILE: {stages: [synth]}
    FOOTPRINT_TCL: {stages: [floorplan]}
    PLACE_DENSITY: {stages: [floorplan, place]}
    ADDITIONAL_LEFS: {description: every stage}
    SDC_FILE_CLOCK_PERIOD: {stages: [synth]}
""")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def checkout(folder, build):
    """A small design: RTL, constraints, a floorplan hook that sources two more files."""
    write(f"{folder}/rtl/top.sv", "module top; endmodule\n")
    write(f"{folder}/flow/top/flow.sdc", "create_clock -period 1.25 clk\n")
    write(f"{folder}/flow/top/floorplan.tcl", textwrap.dedent("""\
        set flow_dir [file dirname [file normalize [info script]]]
        source $flow_dir/pins.tcl
        source $::env(TOP_FLOW)/grid.tcl
        set margin $::env(TOP_MARGIN)
        set source [open $::env(TOP_FLOW)/pins.tcl]
        close $source
    """))
    write(f"{folder}/flow/top/pins.tcl", "# pins\n")
    write(f"{folder}/flow/top/grid.tcl", "# grid\n")
    write(f"{folder}/flow/top/config.mk", "export PLACE_DENSITY = 0.60\nexport TOP_MARGIN = 10\n")
    os.makedirs(build, exist_ok=True)
    os.symlink(build, f"{folder}/build")


@pytest.fixture
def design(tmp_path):
    flow_home = tmp_path / "orfs"
    write(f"{flow_home}/scripts/variables.yaml", VARIABLES)
    write(f"{flow_home}/scripts/load.tcl", "read_lef $::env(ADDITIONAL_LEFS)\n")
    write(f"{tmp_path}/pdk/cells.lef", "MACRO cell\n")
    write(f"{tmp_path}/make_stub.py", MAKE_STUB)
    checkout(f"{tmp_path}/one", f"{tmp_path}/build")
    return tmp_path


def values_file(base, root):
    results = f"{root}/build/top/results/base"
    values = {
        "DESIGN_NICKNAME": "top", "DESIGN_CONFIG": f"{root}/flow/top/config.mk",
        "WORK_HOME": f"{root}/build/top", "RESULTS_DIR": results,
        "VERILOG_FILES": f"{root}/rtl/top.sv", "SDC_FILE": f"{root}/flow/top/flow.sdc",
        "FOOTPRINT_TCL": f"{root}/flow/top/floorplan.tcl", "TOP_FLOW": f"{root}/flow/top",
        "PLACE_DENSITY": "0.60", "TOP_MARGIN": "10", "ADDITIONAL_LEFS": f"{base}/pdk/cells.lef",
        # A file that the flow's defaults name and that synthesis itself writes
        "SDC_FILE_CLOCK_PERIOD": f"{results}/clock_period.txt",
    }
    path = f"{root}/values.json"
    write(path, json.dumps(values))
    return path, results


def stage(base, root, name, environ=None):
    """Runs one stage whose command counts its runs and writes its results."""
    values, results = values_file(base, root)
    outputs = {"synth": "1_synth.odb 1_synth.sdc clock_period.txt", "floorplan": "2_floorplan.odb 2_floorplan.sdc"}[name]
    command = (f"mkdir -p {results} && echo {name} >> {base}/runs.txt && "
               f"for file in {outputs}; do date +%N > {results}/$file; done")
    arguments = stage_inputs.parse([
        "--flow-home", f"{base}/orfs", "--root", root,
        "--make", f"python3 {base}/make_stub.py {values} DESIGN_CONFIG={root}/flow/top/config.mk",
        name, command])
    out = io.StringIO()
    status = stage_inputs.run(arguments, environ=dict(environ or {}, PATH=os.environ["PATH"]), out=out)
    return status, out.getvalue()


def runs(base):
    with open(f"{base}/runs.txt") as stream:
        return stream.read().split()


def test_second_run_redoes_nothing(design):
    root = f"{design}/one"
    assert stage(design, root, "synth")[0] == 0
    assert stage(design, root, "floorplan")[0] == 0
    assert "up to date" in stage(design, root, "synth")[1]
    assert "up to date" in stage(design, root, "floorplan")[1]
    assert runs(design) == ["synth", "floorplan"]


def test_touched_sources_and_another_checkout_redo_nothing(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    stage(design, root, "floorplan")
    for folder, _, files in os.walk(f"{root}/flow"):
        for name in files:
            os.utime(os.path.join(folder, name))

    # A second checkout of the same files over the same build folder
    other = f"{design}/two"
    shutil.copytree(root, other, symlinks=True, ignore=shutil.ignore_patterns("values.json"))
    assert "up to date" in stage(design, other, "synth")[1]
    assert "up to date" in stage(design, other, "floorplan")[1]
    assert runs(design) == ["synth", "floorplan"]

    # The results are dated after their sources again, synthesis before the floorplan.
    results = f"{root}/build/top/results/base"
    dates = [os.stat(f"{results}/{name}").st_mtime_ns
             for name in ("1_synth.odb", "1_synth.sdc", "2_floorplan.odb", "2_floorplan.sdc")]
    assert dates == sorted(dates)
    assert dates[0] > os.stat(f"{other}/flow/top/grid.tcl").st_mtime_ns


def test_sourced_hook_change_redoes_its_stage_and_removes_later_results(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    stage(design, root, "floorplan")
    write(f"{root}/flow/top/grid.tcl", "# grid, one strap more\n")
    assert "up to date" in stage(design, root, "synth")[1]
    status, report = stage(design, root, "floorplan")
    assert status == 0 and "flow/top/grid.tcl changed" in report
    assert runs(design) == ["synth", "floorplan", "floorplan"]

    # Synthesis changed: the floorplan's results and stamp go with it.
    write(f"{root}/rtl/top.sv", "module top(input clk); endmodule\n")
    status, report = stage(design, root, "synth")
    assert "rtl/top.sv changed" in report and "floorplan" in report
    assert not os.path.exists(f"{root}/build/top/results/base/2_floorplan.odb")
    assert not os.path.exists(f"{root}/build/top/results/base/floorplan.stamp")


def test_command_line_setting_redoes_only_the_stages_it_reaches(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    stage(design, root, "floorplan")
    environ = {"MAKEFLAGS": " -- PLACE_DENSITY=0.65"}
    assert "up to date" in stage(design, root, "synth", environ)[1]
    assert "PLACE_DENSITY was '0.60', is '0.65'" in stage(design, root, "floorplan", environ)[1]

    # A project setting reaches the stage whose hook reads it.
    environ = {"MAKEFLAGS": " -- TOP_MARGIN=12"}
    assert "up to date" in stage(design, root, "synth", environ)[1]
    assert "TOP_MARGIN" in stage(design, root, "floorplan", environ)[1]
    assert runs(design) == ["synth", "floorplan", "floorplan", "floorplan"]


def test_dry_run_changes_nothing(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    stage(design, root, "floorplan")
    write(f"{root}/flow/top/pins.tcl", "# pins, moved\n")
    status, report = stage(design, root, "floorplan", {"MAKEFLAGS": "n"})
    assert status == 0 and "would be redone" in report
    assert runs(design) == ["synth", "floorplan"]
    assert "flow/top/pins.tcl changed" in stage(design, root, "floorplan")[1]


def test_missing_hook_fails(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    os.remove(f"{root}/flow/top/pins.tcl")
    with pytest.raises(InputError, match="flow/top/pins.tcl .*is missing"):
        stage(design, root, "floorplan")
    assert runs(design) == ["synth"]


def test_missing_earlier_result_fails(design):
    with pytest.raises(InputError, match="1_synth.odb .*is missing"):
        stage(design, f"{design}/one", "floorplan")


def test_source_of_unknown_file_fails(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    write(f"{root}/flow/top/pins.tcl", "source $pin_script\n")
    with pytest.raises(InputError, match="cannot tell which file"):
        stage(design, root, "floorplan")


def test_make_flags():
    assert make_flags({"MAKEFLAGS": "n -- X=1 Y=a\\ b"}) == (True, {"X": "1", "Y": "a b"})
    assert make_flags({"MAKEFLAGS": " -- RSP_ENGINE_CORES=2"}) == (False, {"RSP_ENGINE_CORES": "2"})
    assert make_flags({"MAKEFLAGS": " -j2 --jobserver-auth=fifo:/tmp/fifo"}) == (False, {})
    assert make_flags({"MAKEFLAGS": "kn"}) == (True, {})
    assert make_flags({"MAKEFLAGS": "q"}) == (True, {})
    assert make_flags({}) == (False, {})


def test_stage_that_rewrites_what_it_reads_is_up_to_date_after(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    values, results = values_file(design, root)
    arguments = stage_inputs.parse([
        "--flow-home", f"{design}/orfs", "--root", root, "--make", f"python3 {design}/make_stub.py {values}",
        "handoff", "--results", results, "--reads", f"{results}/1_synth.odb", "--",
        f"echo handoff >> {design}/runs.txt && echo view >> {results}/1_synth.odb"])
    for _ in range(2):
        stage_inputs.run(arguments, environ={"PATH": os.environ["PATH"]}, out=io.StringIO())
    assert runs(design) == ["synth", "handoff"]


def test_input_no_longer_read_does_not_redo(design):
    root = f"{design}/one"
    stage(design, root, "synth")
    path = f"{root}/build/top/results/base/synth.stamp"
    with open(path) as stream:
        stamp = json.load(stream)
    stamp["settings"]["RETIRED_SETTING"] = "1"
    stamp["files"]["flow/top/retired.tcl"] = "0" * 64
    write(path, json.dumps(stamp))
    assert "up to date" in stage(design, root, "synth")[1]
    with open(path) as stream:
        assert "RETIRED_SETTING" not in json.load(stream)["settings"]
    assert runs(design) == ["synth"]


def test_flow_targets_name_their_stages():
    assert stage_inputs.command_stages(["make do-6_report", "make do-gds"]) == {"final"}
    assert stage_inputs.command_stages(["make do-5_1_grt"]) == {"grt"}
    assert stage_inputs.command_stages(["make do-5_2_route do-5_route.sdc"]) == {"route"}
    assert stage_inputs.command_stages(["make run RUN_SCRIPT=eco.tcl"]) == set()
