# Clock tree completion

# Hang the macros, pad early roots and time the tree
source $::env(HERON_FLOW)/scripts/clock_balance.tcl

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
