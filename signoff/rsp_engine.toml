include = ["signoff/rsp_engine.limits.toml", "signoff/rsp_engine.common.toml", "signoff/power/$power.toml"]

# Power corner: TT, or SS (signoff run ... -D power=SS)
[vars]
power = "TT"

[files]
synth = "build/rsp_engine/results/asap7/rsp_engine/base/1_2_yosys.v"
odb = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.odb"
gds = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.gds"
