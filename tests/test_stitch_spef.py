"""The stitched SPEF joins the engine side of each boundary net to the top's net."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "signoff", "stitch_spef.py")

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER {divider}
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 {unit}
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

TOP = HEADER.format(design="rsp_top", divider="/", unit="PF") + """*NAME_MAP
*1 seg_in_0
*2 u_engine_0
*3 u_engine_1
*4 _0100_
*5 res_bus_0

*PORTS
seg_in_data[0] I

*D_NET *1 0.003
*CONN
*P seg_in_data[0] I
*I *2:seg_data[0] I *D rsp_engine
*I *4:A I *D BUFx2_ASAP7_75t_R
*CAP
1 seg_in_data[0] 0.001
2 *1:1 0.001
3 *2:seg_data[0] 0.001
*RES
1 seg_in_data[0] *1:1 10
2 *1:1 *2:seg_data[0] 20
3 *1:1 *4:A 5
*END

*D_NET *5 0.002
*CONN
*I *3:res_data[0] O *D rsp_engine
*I *4:B I *D BUFx2_ASAP7_75t_R
*CAP
1 *3:res_data[0] 0.001
2 *4:B 0.001
*RES
1 *3:res_data[0] *4:B 30
*END
"""

# The engine's file uses its own divider, femtofarads and its own name map ids.
ENGINE = HEADER.format(design="rsp_engine", divider="|", unit="FF") + """*NAME_MAP
*7 seg_data[0]
*8 hold6613
*9 u_state/_12_
*10 res_data[0]
*11 result_reg
*12 u_state/flop\\[3\\]

*PORTS
seg_data[0] I
res_data[0] O
seg_data[1] I

*D_NET *7 2
*CONN
*P seg_data[0] I
*I *8:A I *D BUFx2_ASAP7_75t_R
*CAP
1 seg_data[0] 1
2 *7:4 0.5
3 *8:A 0.5
4 *7:4 *9:2 0.25
*RES
1 seg_data[0] *7:4 40
2 *7:4 *8:A 50
*END

*D_NET *9 1.5
*CONN
*I *8:Y O *D BUFx2_ASAP7_75t_R
*I *12:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *8:Y 0.5
2 *9:2 0.5
3 *12:D 0.5
4 *9:2 *7:4 0.25
*RES
1 *8:Y *9:2 60
2 *9:2 *12:D 70
*END

*D_NET *10 1
*CONN
*P res_data[0] O
*I *11:QN O *D DFFHQNx1_ASAP7_75t_R
*CAP
1 res_data[0] 0.5
2 *11:QN 0.5
*RES
1 *11:QN res_data[0] 80
*END
"""


def stitch(tmp_path, top=TOP, engine=ENGINE):
    (tmp_path / "top.spef").write_text(top)
    (tmp_path / "engine.spef").write_text(engine)
    out = tmp_path / "stitched.spef"
    result = subprocess.run([sys.executable, SCRIPT, "--top", tmp_path / "top.spef",
                             "--engine", tmp_path / "engine.spef", "--out", out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def full_name(token, names):
    name, delimiter, suffix = token.rpartition(":")
    if not delimiter:
        return names.get(token, token)
    return f"{names.get(name, name)}:{suffix}"


def nets(path):
    """D_NET lines of a SPEF by the net's full name, with name map ids written out."""
    names = {}
    found = {}
    net = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] in ("*CONN", "*CAP", "*RES"):
            continue
        if fields[0] == "*D_NET":
            net = names.get(fields[1], fields[1])
            found[net] = {"total": float(fields[2]), "lines": []}
        elif fields[0] == "*END":
            net = None
        elif net is not None:
            found[net]["lines"].append([full_name(field, names) if field.startswith("*") else field
                                        for field in fields])
        elif len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
    return found


def test_boundary_net_is_merged(tmp_path):
    status, output, out = stitch(tmp_path)
    assert status == 0, output
    assert "2 merged with 2 engine port nets" in output
    found = nets(out)

    net = found["seg_in_0"]
    assert abs(net["total"] - 0.005) < 1e-9
    conn = [line for line in net["lines"] if line[0] == "*I"]
    assert ["*I", "u_engine_0/hold6613:A", "I", "*D", "BUFx2_ASAP7_75t_R"] in conn
    assert not any(line[1] == "u_engine_0:seg_data[0]" for line in conn)
    resistors = [line[1:] for line in net["lines"] if len(line) == 4 and line[0].isdigit() and line[3] in ("40", "50")]
    assert resistors[0][0] == "u_engine_0:seg_data[0]"
    assert resistors[0][1] == resistors[1][0] and resistors[0][1].startswith("seg_in_0:")
    assert resistors[1][1] == "u_engine_0/hold6613:A"

    output_net = found["res_bus_0"]
    assert ["*I", "u_engine_1/result_reg:QN", "O", "*D", "DFFHQNx1_ASAP7_75t_R"] in output_net["lines"]
    assert ["2", "u_engine_1/result_reg:QN", "u_engine_1:res_data[0]", "80"] in output_net["lines"]


def test_internal_net_is_copied_per_engine(tmp_path):
    status, output, out = stitch(tmp_path)
    assert status == 0, output
    found = nets(out)
    for copy in ("u_engine_0", "u_engine_1"):
        net = found[f"{copy}/u_state\\/_12_"]
        assert abs(net["total"] - 0.0015) < 1e-9
        assert ["*I", f"{copy}/u_state\\/flop\\[3\\]:D", "I", "*D", "DFFHQNx1_ASAP7_75t_R"] in net["lines"]
    coupling = [line for line in found["u_engine_0/u_state\\/_12_"]["lines"] if len(line) == 4 and line[3] == "0.00025"]
    assert coupling and coupling[0][2].startswith("seg_in_0:")


def test_unparsable_line_fails(tmp_path):
    status, output, _ = stitch(tmp_path, engine=ENGINE.replace("2 *9:2 *12:D 70", "2 *9:2 *12:D seventy"))
    assert status == 2, output
    assert "not understood" in output


def test_port_missing_from_the_engine_fails(tmp_path):
    status, output, _ = stitch(tmp_path, engine=ENGINE.replace("res_data[0] O\n", "", 1).replace(
        "*P res_data[0] O\n", ""))
    assert status == 2, output
    assert "a port that the engine's SPEF does not have" in output
