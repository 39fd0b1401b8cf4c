include = ["signoff/rsp_top.limits.toml", "signoff/rsp_top.common.toml", "signoff/power/$power.toml"]

# The hand-off database of the flow's variant base is eco; a trial variant's is VARIANT_eco
# (signoff run ... -D handoff=r13_eco). Power and static IR drop are judged at SS
# (TT figures: -D power=TT).
[vars]
handoff = "eco"
power = "SS"

[files]
synth = "build/rsp_top/results/asap7/rsp_top/base/1_2_yosys.v"
odb = "build/rsp_top/results/asap7/rsp_top/$handoff/6_final.odb"
gds = "build/rsp_top/results/asap7/rsp_top/$handoff/6_final.gds"

[[macro]]
name = "rsp_engine"
lef = "build/rsp_engine/abstract/rsp_engine.lef"
gds = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.gds"
lib = { slow = "build/rsp_engine/abstract/rsp_engine_SS.lib", typical = "build/rsp_engine/abstract/rsp_engine_TT.lib", fast = "build/rsp_engine/abstract/rsp_engine_FF.lib" }
