# Subsystem top after the leakage ECO (flow/leakage_eco.tcl, make rsp_top-leakage), with the
# engine's leakage variant
include = ["signoff/rsp_top.limits.toml", "signoff/rsp_top.common.toml", "signoff/power/$power.toml"]

# Power and static IR drop at SS, the targets' corner (TT figures: signoff run ... -D power=TT)
[vars]
power = "SS"

[files]
synth = "build/rsp_top/results/asap7/rsp_top/base/1_2_yosys.v"
odb = "build/rsp_top/results/asap7/rsp_top/leakage/6_final.odb"
gds = "build/rsp_top/results/asap7/rsp_top/leakage/6_final.gds"

[[macro]]
name = "rsp_engine"
lef = "build/rsp_engine/abstract_leakage/rsp_engine.lef"
gds = "build/rsp_engine/results/asap7/rsp_engine/leakage/6_final.gds"
lib = { slow = "build/rsp_engine/abstract_leakage/rsp_engine_SS.lib", typical = "build/rsp_engine/abstract_leakage/rsp_engine_TT.lib", fast = "build/rsp_engine/abstract_leakage/rsp_engine_FF.lib" }
report = "build/signoff/rsp_engine-leakage/report.json"

# Release 1.3's hand-off top, of which the ECO changes thresholds only
[frozen]
start = "build/rsp_top/results/asap7/rsp_top/eco/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a slower threshold of the same cell has the same outline, pins and metal, so placement and every wire stay as signed off"

# The ECO's own targets: 60% of release 1.3's leakage at SS (1.0772 mW, run rsp_top 20), and no
# more than its power at SS (269.458 mW, run rsp_top 23)
[[goal]]
figure = "leakage_power_mw"
max = 0.6463

[[goal]]
figure = "power_mw"
max = 269.45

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
