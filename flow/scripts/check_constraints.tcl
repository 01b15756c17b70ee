# Heron-CEC constraint check

set failures 0
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(HERON_MODE)
set sdc $::env(HERON_SDC)

proc verdict { ok name detail } {
  global failures
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
  if { !$ok } {
    incr failures
  }
}

# Count object queries that match nothing
set ::unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command heron_all_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [heron_all_COMMAND {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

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

puts "check: mode $mode from $sdc"
set ::unmatched {}
if { [catch { read_sdc $sdc } message] } {
  verdict 0 "$mode sdc" $message
  exit 1
}
verdict [expr { [llength $::unmatched] == 0 }] "$mode names" \
  "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 2]"

# Setup check for unconstrained endpoints, clocks and loops
set checks { -multiple_clock -no_clock -loops -generated_clocks -unconstrained_endpoints }
sta::redirect_string_begin
check_setup -verbose {*}$checks
set text [sta::redirect_string_end]
set lines [lsearch -all -inline -regexp [split $text "\n"] {\S}]
verdict [expr { [llength $lines] == 0 }] "$mode setup" \
  "[llength $lines] lines from check_setup [lrange $lines 0 3]"

# Exceptions stay off the tap network and carry a reason
set handle [open $sdc]
set source [split [read $handle] "\n"]
close $handle
set bare {}
set tap_network {}
set exception {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)}
for { set i 0 } { $i < [llength $source] } { incr i } {
  set line [lindex $source $i]
  if { ![regexp $exception $line] } {
    continue
  }
  if { [string match *u_tap_network* $line] } {
    lappend tap_network [expr { $i + 1 }]
  }
  if { ![regexp {^\s*#} [lindex $source [expr { $i - 1 }]]] } {
    lappend bare [expr { $i + 1 }]
  }
}
verdict [expr { [llength $bare] == 0 }] "$mode reasons" "exceptions without a comment above, lines: $bare"
verdict [expr { [llength $tap_network] == 0 }] "$mode tap network" "exceptions naming u_tap_network, lines: $tap_network"

# Minimum port delays derived from the layout flow's port hold margin make each port's hold check harder by it.
# Mode func must have such delays; another mode may have none.
source [file join [file dirname [info script]] check_port_hold.tcl]
if { ![info exists ::env(HERON_PORT_HOLD_PROBE)] || ![string is double -strict $::env(HERON_PORT_HOLD_PROBE)]
     || $::env(HERON_PORT_HOLD_PROBE) <= 0 } {
  verdict 0 "$mode port hold margin" "HERON_PORT_HOLD_PROBE gives no positive margin to try"
} else {
  lassign [heron_port_hold_check $sdc $::env(HERON_PORT_HOLD_PROBE)] ok detail
  if { !$ok && $mode ne "func" && $detail eq "no minimum port delay depends on the margin" } {
    set ok 1
  }
  verdict $ok "$mode port hold margin" $detail
}

puts "check: $failures failed"
exit [expr { $failures ? 1 : 0 }]
