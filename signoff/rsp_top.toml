include = "signoff/rsp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rsp_top/results/asap7/rsp_top/base/1_2_yosys.v"
odb = "build/rsp_top/results/asap7/rsp_top/eco/6_final.odb"
gds = "build/rsp_top/results/asap7/rsp_top/eco/6_final.gds"

# Ports that the specification gives no budget (axi_phase, scan), and the drivers and loads
# of all ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "rsp_engine"
lef = "build/rsp_engine/abstract/rsp_engine.lef"
gds = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.gds"
lib = { slow = "build/rsp_engine/abstract/rsp_engine_SS.lib", typical = "build/rsp_engine/abstract/rsp_engine_TT.lib", fast = "build/rsp_engine/abstract/rsp_engine_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets come from outside and pass two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
