include = "signoff/rsp_engine.limits.toml"
design = "designs/rsp_engine.json"

[files]
synth = "build/rsp_engine/results/asap7/rsp_engine/base/1_synth.v"
odb = "build/rsp_engine/results/asap7/rsp_engine/base/6_final.odb"
gds = "build/rsp_engine/results/asap7/rsp_engine/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
