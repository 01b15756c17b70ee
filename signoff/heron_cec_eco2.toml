# Release 1.2: the sequence store kept through a reset, as a functional ECO on release 1.1's final database
# (the specification, "Release 1.2: the sequence store through a reset"). make builds every file named here from
# committed files and the start database that make eco-final leaves.
include = "signoff/heron_cec.limits.toml"
design = "build/eco2/src/heron_cec_eco2.json"
# Time-outs are eight times the defaults. The rtl group's proof of the 1.2 netlist ran about 40 minutes on the
# release host beside another sign-off run and was cut off at the time-out of patience 4 twice (runs/release_1_2.rst);
# the rest of that group then failed on registers that the proof had matched in the signed-off build.
patience = 8

[files]
synth = "build/eco2/resynth/results/asap7/heron_cec/base/1_2_yosys.v"
odb = "build/eco2/flow/results/asap7/heron_cec/store_reset/6_final.odb"
gds = "build/eco2/flow/results/asap7/heron_cec/store_reset/6_final.gds"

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

# What the ECO keeps of release 1.1's final database. No flop is added, so the clock tree has no exception.
[frozen]
start = "build/eco/flow/results/asap7/heron_cec/full_scale/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Twice the plan's 2 cells; no start cell moves or goes
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 1.1 write in the port's reset cycle, put back, must fail the bench's word-0 check
[[fault]]
patch = "tests/cases/faults/store_write_in_reset.patch"
fails = "bench"

# Committed hand-off views, release 1.2's; release 1.1's stand at its commit
[[rebuilt]]
committed = "views/heron_cec.lef"
built = "build/views/heron_cec.lef"

[[rebuilt]]
committed = "views/heron_cec_*.lib"
built = "build/views/heron_cec_*.lib"
