# Reassembly engine after the leakage ECO (flow/leakage_eco.tcl, make rsp_engine-leakage)
include = ["signoff/rsp_engine.limits.toml", "signoff/rsp_engine.common.toml", "signoff/power/$power.toml"]

# Power and static IR drop at SS, the targets' corner (TT figures: signoff run ... -D power=TT)
[vars]
power = "SS"

[files]
synth = "build/rsp_engine/results/asap7/rsp_engine/base/1_2_yosys.v"
odb = "build/rsp_engine/results/asap7/rsp_engine/leakage/6_final.odb"
gds = "build/rsp_engine/results/asap7/rsp_engine/leakage/6_final.gds"

# Release 1.3's routed engine, of which the ECO changes thresholds only
[frozen]
start = "build/rsp_engine/results/asap7/rsp_engine/eco/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a slower threshold of the same cell has the same outline, pins and metal, so placement and every wire stay as signed off"

# The ECO's own targets, 60% of release 1.3's leakage and no more than its power, at SS as
# sign-off judges them (leakage 1.4111 mW, power 32.9422 mW)
[[goal]]
figure = "leakage_power_mw"
max = 0.8467

[[goal]]
figure = "power_mw"
max = 32.94

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
