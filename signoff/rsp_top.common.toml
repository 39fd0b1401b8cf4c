# Subsystem top: sign-off settings that the release and the leakage ECO share
design = "design.json"
patience = 4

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

[[allow]]
what = "unread_input"
names = ["seg_in_data[59]", "seg_in_data[60]", "seg_in_data[61]", "seg_in_data[62]", "seg_in_data[63]",
         "seg_in_data[88]", "seg_in_data[89]", "seg_in_data[90]", "seg_in_data[91]",
         "seg_in_data[92]", "seg_in_data[93]", "seg_in_data[94]", "seg_in_data[95]"]
reason = "bits 63:59 and 95:88 of the segment descriptor are reserved and ignored (interface, segment descriptor)"

[[allow]]
what = "constant_output"
names = ["dlv_out_data[70]", "dlv_out_data[71]", "ack_out_data[319]"]
reason = "reserved bits of the delivery and ACK descriptors, zero by the interface"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always zero"
