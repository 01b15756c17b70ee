# Routed-database ECO

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(HERON_ECO_IN)
set block [ord::get_db_block]

# Load both sign-off corners
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${name}_nldm_2*.lib*]] {
    if { ![string match *250407* $lib] } {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(HERON_SDC)
source $platform/setRC.tcl

# Extract the routed wires with the kit's one set of rules, and give both corners the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HERON_ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HERON_ECO_SPEF)
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# Note each cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Upsize the driver of each net whose slew at SS is over a limit 30 ps under Liberty's. repair_design works
# from estimated wires and finds none of the misses that the extracted wires show.
set_max_transition $::env(HERON_ECO_SLEW_LIMIT) [current_design]
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
proc stronger { master } {
  global barred
  set family [regsub {x[0-9p]+f?_ASAP7} [$master getName] {x_ASAP7}]
  set best "NULL"
  foreach candidate [[$master getLib] getMasters] {
    set name [$candidate getName]
    if { [regsub {x[0-9p]+f?_ASAP7} $name {x_ASAP7}] ne $family } {
      continue
    }
    set area [expr { [$candidate getWidth] * [$candidate getHeight] }]
    if { $area <= [$master getWidth] * [$master getHeight] } {
      continue
    }
    set allowed 1
    foreach pattern $barred {
      if { [string match $pattern $name] } {
        set allowed 0
      }
    }
    if { $allowed && ($best eq "NULL" || $area < [$best getWidth] * [$best getHeight]) } {
      set best $candidate
    }
  }
  return $best
}
remove_fillers
for { set round 1 } { $round <= 3 } { incr round } {
  with_output_to_variable violations { report_check_types -max_slew -violators -corner slow }
  set drivers [dict create]
  foreach line [split $violations "\n"] {
    if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  set upsized 0
  foreach cell [dict values $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set master [stronger [$inst getMaster]]
    if { $master ne "NULL" && [$inst swapMaster $master] } {
      incr upsized
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers over the limit, $upsized upsized"
}

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HERON_ECO_HOLD_MARGIN)

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

# Take the wires off every net with a new, resized or moved cell, for the router to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the opened nets, then fill the rows again
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
detailed_route -output_drc $::env(HERON_ECO_DRC) -verbose 1
set fills {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fills ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fills
check_placement
global_connect

# Report the repaired slack from freshly extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HERON_ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HERON_ECO_SPEF)
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators -corner slow
write_db $::env(HERON_ECO_OUT)
puts "eco: $::env(HERON_ECO_OUT) written"
