include = "signoff/heron_cec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/heron_cec/base/1_2_yosys.v"
odb = "build/flow/results/asap7/heron_cec/eco/6_final.odb"
gds = "build/flow/results/asap7/heron_cec/eco/6_final.gds"

# Macros of the kit
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/heron_cec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/heron_cec_shift.sdc"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in the RTL scan_out is tied low and scan_in is unread"

# AXI4-Lite addresses are word addresses
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-offset bits of each address are ignored, as the interface states"
