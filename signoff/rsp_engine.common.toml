# Reassembly engine: sign-off settings that the release and the leakage ECO share
design = "designs/rsp_engine.json"

# Partition budgets, derived in the specification (Partition budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [-0.025, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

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

[[allow]]
what = "unread_input"
names = ["seg_data[48]", "seg_data[49]", "seg_data[50]",
         "seg_data[59]", "seg_data[60]", "seg_data[61]", "seg_data[62]", "seg_data[63]",
         "seg_data[88]", "seg_data[89]", "seg_data[90]", "seg_data[91]",
         "seg_data[92]", "seg_data[93]", "seg_data[94]", "seg_data[95]"]
reason = "conn[2:0] has already selected the engine in the top, and bits 63:59 and 95:88 of the segment descriptor are reserved and ignored"
