# Hold slack of the port paths of the final database at one corner, by port group
#
# Reads the corner's libraries, the func constraints as sign-off reads them (the port hold margin at 0) and the
# extracted parasitics, and gives the worst hold slack of the paths from each input group and to each output group.
# The layout flow's margin lowers each of those minimum port delays, so a group's slack under the flow's
# constraints is this figure less HERON_PORT_HOLD_MARGIN. scan_in has no hold path in mode func, where scan_en is
# held at 0. Fails when a group has no timed hold path.

set corner $::env(HERON_CORNER)
read_db $::env(HERON_ODB)
source [file dirname [info script]]/corner.tcl
read_corner $corner
array unset ::env HERON_PORT_HOLD_MARGIN
set ::clock_tree_built 1
read_sdc $::env(HERON_SDC)
read_spef $::env(HERON_SPEF)
set_propagated_clock [all_clocks]

set groups {
  inputs  s_axis   {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}
  inputs  m_axis   {m_axis_tready}
  inputs  s_axil   {s_axil_aresetn s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}
  inputs  core     {rst_n}
  outputs s_axis   {s_axis_tready}
  outputs m_axis   {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}
  outputs s_axil   {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
                    s_axil_rresp* s_axil_rvalid}
  outputs core     {scan_out*}
}

set failed 0
foreach {direction name patterns} $groups {
  set ports [get_ports $patterns]
  if { $direction eq "inputs" } {
    set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay min -group_path_count 1 -sort_by_slack]
  }
  if { [llength $paths] == 0 } {
    puts "FAIL port hold: $corner $direction $name: no timed hold path"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "port hold: %s %-7s %-6s worst %+7.1f ps, %s to %s" $corner $direction $name $slack $start $end]
}
exit [expr { $failed ? 1 : 0 }]
