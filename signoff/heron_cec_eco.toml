# Release 1.1: the FULL_SCALE register as a functional ECO on release 1.0.2's signed-off database
# (doc/specification.rst, "Release 1.1: the full-scale counts as an ECO"). make builds
# every file named here from committed files and the start database that make -C flow eco leaves.
include = "signoff/heron_cec.limits.toml"
design = "build/eco/src/heron_cec_eco.json"
patience = 4

[files]
synth = "build/eco/resynth/results/asap7/heron_cec/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/heron_cec/full_scale/6_final.odb"
gds = "build/eco/flow/results/asap7/heron_cec/full_scale/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/heron_cec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/heron_cec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in the RTL scan_out is tied low and scan_in is unread"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-offset bits of each address are ignored, as the interface states"

# What the ECO keeps of its start, release 1.0.2's signed-off database (make -C flow eco)
[frozen]
start = "build/flow/results/asap7/heron_cec/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_u_full_scale*"]
reason = "the 35 new flops join core clock leaves (clock_tree)"

# Twice the plan's count of about 450 cells; no start cell moves
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

# The committed hand-off views are release 1.2's (signoff/heron_cec_eco2.toml); release 1.1's stand at 19d4b75
