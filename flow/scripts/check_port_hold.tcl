# Heron-CEC port hold margin check
#
# The layout flow sets HERON_PORT_HOLD_MARGIN, and every minimum port delay that the SDC derives from it must make
# the port's hold check harder by the margin. A lower minimum delay is the harder check at an input (the data
# arrives earlier) and at an output (the external hold requirement grows), so each such delay must come out exactly
# the margin lower than with the margin at 0. The SDC is evaluated twice in an interpreter of its own, whose
# commands only record the minimum delays that set_input_delay and set_output_delay give, each by its command and
# port list, so the check needs no design.
#
# heron_port_hold_check SDC MARGIN returns {ok detail}: ok is 1 when at least one minimum delay depends on the
# margin and each that does is lowered by it, and 0 when the SDC cannot be evaluated, when none depends on it, or
# when one moves by anything else. A caller that expects no such delay (a mode without the margin) reads the count
# from the detail.

proc heron_port_hold_delays { sdc margin } {
  set child [interp create]
  try {
    $child eval {
      set ::heron_delays {}
      proc unknown { args } { return "" }
      proc source { args } { return "" }
      proc get_ports { args } { return [list ports {*}$args] }
      proc get_clocks { args } { return [list clocks {*}$args] }
      proc at_mean_arrival { clock } { return [list -clock $clock] }
      proc heron_record { command args } {
        set min 0
        set positional {}
        for { set i 0 } { $i < [llength $args] } { incr i } {
          set word [lindex $args $i]
          switch -exact -- $word {
            -clock - -reference_pin { incr i }
            -min { set min 1 }
            -max - -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
            default { lappend positional $word }
          }
        }
        if { [llength $positional] != 2 } {
          error "$command: cannot read [list $args]"
        }
        lassign $positional delay ports
        if { $min } {
          set key [regsub -all {\s+} "$command [join [lrange $ports 1 end]]" " "]
          if { [dict exists $::heron_delays $key] } {
            error "a second minimum delay: $key"
          }
          dict set ::heron_delays $key $delay
        }
        return ""
      }
      proc set_input_delay { args } { heron_record set_input_delay {*}$args }
      proc set_output_delay { args } { heron_record set_output_delay {*}$args }
    }
    $child eval [list array unset ::env HERON_PORT_HOLD_MARGIN]
    if { $margin ne "" } {
      $child eval [list set ::env(HERON_PORT_HOLD_MARGIN) $margin]
    }
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    $child eval $text
    return [$child eval { set ::heron_delays }]
  } finally {
    catch { $child eval [list array unset ::env HERON_PORT_HOLD_MARGIN] }
    interp delete $child
  }
}

proc heron_port_hold_check { sdc margin } {
  # The margin is put back as the caller had it, since a child interpreter shares the process environment
  set saved [expr { [info exists ::env(HERON_PORT_HOLD_MARGIN)] ? [list $::env(HERON_PORT_HOLD_MARGIN)] : {} }]
  try {
    set without [heron_port_hold_delays $sdc ""]
    set with [heron_port_hold_delays $sdc $margin]
  } on error message {
    return [list 0 "the SDC could not be evaluated: $message"]
  } finally {
    if { [llength $saved] } {
      set ::env(HERON_PORT_HOLD_MARGIN) [lindex $saved 0]
    } else {
      array unset ::env HERON_PORT_HOLD_MARGIN
    }
  }
  if { [lsort [dict keys $without]] ne [lsort [dict keys $with]] } {
    return [list 0 "the margin changes which ports have a minimum delay"]
  }
  set derived 0
  set wrong {}
  dict for {key base} $without {
    set value [dict get $with $key]
    if { ![string is double -strict $base] || ![string is double -strict $value] } {
      return [list 0 "not a number: $key gives '$base' and '$value'"]
    }
    if { abs($value - $base) < 1e-9 } {
      continue
    }
    incr derived
    if { abs($value - ($base - $margin)) > 1e-9 } {
      lappend wrong "$key: $base at margin 0, $value at margin $margin"
    }
  }
  if { [llength $wrong] } {
    return [list 0 "[llength $wrong] of $derived minimum delays derived from the margin are not lowered by it: [lrange $wrong 0 3]"]
  }
  if { $derived == 0 } {
    return [list 0 "no minimum port delay depends on the margin"]
  }
  return [list 1 "$derived minimum port delays derived from the margin, each lowered by it"]
}
