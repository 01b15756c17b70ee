# Heron-CEC FULL_SCALE ECO: route the changed nets of the scratch design that route_window.py cut
#
# Every other net there is special, so the global router leaves it out and the detailed router reads its shapes
# as fixed. The layers and router settings are the flow's (flow/config.mk, flow/scripts/eco.tcl).
#
# Environment: HERON_ECO_LEFS (technology LEF first), HERON_ECO_SCRATCH (DEF), HERON_ECO_ROUTED (output), HERON_ECO_DRC (marker report),
# HERON_ECO_MARKED (the nets that the markers name), HERON_ECO_ROUTE_ITERATIONS.

foreach lef $::env(HERON_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(HERON_ECO_SCRATCH)
set block [ord::get_db_block]

set regular 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    incr regular
  }
}
puts "eco route: $regular nets to route in [llength [$block getInsts]] cells"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
set start [clock seconds]
global_route -allow_congestion -verbose
puts "eco route: global route took [expr { [clock seconds] - $start }] s"

set start [clock seconds]
detailed_route -output_drc $::env(HERON_ECO_DRC) -droute_end_iter $::env(HERON_ECO_ROUTE_ITERATIONS) -verbose 1 \
  -drc_report_iter_step 5
puts "eco route: detailed route took [expr { [clock seconds] - $start }] s"

set markers 0
set category [$block findMarkerCategory DRC]
if { $category ne "NULL" } {
  set markers [$category getMarkerCount]
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] >= 2 } {
    incr unrouted
  }
}
puts "eco route: $markers DRC markers, $unrouted changed nets without wires"
write_db $::env(HERON_ECO_ROUTED)
puts "eco route: written to $::env(HERON_ECO_ROUTED)"
# The nets that the markers name, for the next round's window
set marked [dict create]
if { $markers > 0 } {
  set report [open $::env(HERON_ECO_DRC)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set marked $name 1
  }
  close $report
}
set listing [open $::env(HERON_ECO_MARKED) w]
puts -nonewline $listing [join [lsort [dict keys $marked]] "\n"]
close $listing
puts "eco route: the markers name [dict size $marked] nets"
if { $markers > 0 || $unrouted > 0 } {
  utl::error FLW 939 "the changed nets did not route clean"
}
