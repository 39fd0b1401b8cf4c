include = ["signoff/rsp_engine.limits.toml", "signoff/rsp_engine.common.toml", "signoff/power/$power.toml"]

# Power and static IR drop at SS, the targets' corner (TT figures: signoff run ... -D power=TT)
[vars]
power = "SS"

[files]
synth = "build/rsp_engine/results/asap7/rsp_engine/base/1_2_yosys.v"
odb = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.odb"
gds = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.gds"
