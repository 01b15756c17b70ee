# Heron-CEC stage report

set platform $::env(FLOW_HOME)/platforms/asap7

# Slow-corner views
source $platform/liberty_suppressions.tcl
foreach vt { L R SL } {
  foreach group { AO INVBUF OA SIMPLE } {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(HERON_ODB)
read_sdc $::env(HERON_FLOW)/constraints/heron_cec_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts "report: [file tail $::env(HERON_ODB)]"
report_wns
report_tns
report_worst_slack -min
report_design_area

# Count cells and area by unit
set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { ![regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit] } {
    set unit "(top and repair)"
  }
  if { [$master isBlock] } {
    set unit "$unit macros"
  }
  dict incr counts $unit
  dict set areas $unit [expr { [dict exists $areas $unit] ? [dict get $areas $unit] : 0.0 }]
  dict set areas $unit [expr { [dict get $areas $unit] + [$master getWidth] * [$master getHeight] / 1.0e6 }]
}
foreach unit [lsort [dict keys $counts]] {
  puts [format "report: %-24s %6d cells %9.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
}

# Worst setup paths and the units they cross
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "report: slack %7.1f ps  %s -> %s" [get_property $path slack] $start $end]
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
