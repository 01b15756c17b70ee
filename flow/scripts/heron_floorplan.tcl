# Heron-CEC floorplan helpers

# Find a unit's macros of one master, in name order
proc heron_unit_macros { unit master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [regexp "^${unit}\[./\]" [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place one macro of a unit by its slot and fix it
proc heron_place_macro { unit master slot x y orientation } {
  set names [heron_unit_macros $unit $master]
  if { $slot >= [llength $names] } {
    utl::error FLW 901 "$unit has [llength $names] $master macros, the floorplan needs slot $slot"
  }
  set name [lindex $names $slot]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "floorplan: $name at $x $y $orientation"
}

# Stop if any macro was left for the automatic placer
proc heron_check_macros_placed { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      utl::error FLW 902 "macro [$inst getName] has no slot in the floorplan"
    }
  }
}

# List the port names that match the patterns and no earlier group
proc heron_port_names { patterns } {
  global heron_claimed_ports
  if { ![info exists heron_claimed_ports] } {
    set heron_claimed_ports {}
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [lsearch -exact $heron_claimed_ports $name] >= 0 } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 903 "no port matches $patterns"
  }
  lappend heron_claimed_ports {*}$names
  return $names
}
