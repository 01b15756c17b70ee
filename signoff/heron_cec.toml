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
