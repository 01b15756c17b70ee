# FULL_SCALE ECO timing at one corner and mode

set corner $::env(HERON_CORNER)
set mode $::env(HERON_MODE)
read_db $::env(HERON_ODB)
source flow/scripts/corner.tcl
read_corner $corner
set ::clock_tree_built 1
read_sdc flow/constraints/heron_cec_$mode.sdc
read_spef $::env(HERON_SPEF)
set_propagated_clock [all_clocks]

# Worst slacks, and the worst endpoints that the ECO's cells touch
foreach {min_max label} {max setup min hold} {
  puts [format "timing: %s %s %s worst slack %.2f ps" $corner $mode $label [sta::worst_slack -$min_max]]
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -slack_max 20] {
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property $path endpoint]]
    set eco [expr { [string match *eco_* $start] || [string match *eco_* $end] ? "ECO" : "" }]
    puts [format "timing: %s %s %s %.2f ps %s -> %s %s" $corner $mode $label [get_property $path slack] $start $end $eco]
  }
}
