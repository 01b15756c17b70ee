# Layout picture

read_db $::env(HERON_ODB)

# Draw the cells and pins without the supply grid, one colour per unit group
proc heron_draw { path } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { [info exists ::env(HERON_SPINE)] } {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
  }
  if { [info exists ::env(HERON_WIRES)] } {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  set group 0
  foreach units { {u_grid u_ingress} {u_sequence u_descrambler} u_idft u_tap_network u_tracker
    {u_quantizer u_tap_buffer} {u_control u_regs} } {
    foreach unit $units {
      select -type Inst -name "${unit}.*" -highlight $group
    }
    puts "image: highlight group $group, $units"
    incr group
  }
  # An ECO's own cells, when their prefix is given, in the last group
  if { [info exists ::env(HERON_ECO_PREFIX)] } {
    select -type Inst -name "$::env(HERON_ECO_PREFIX)*" -highlight 7
    puts "image: highlight group 7, $::env(HERON_ECO_PREFIX)*"
  }
  gui::fit
  save_image -resolution [expr { [info exists ::env(HERON_RESOLUTION)] ? $::env(HERON_RESOLUTION) : 0.25 }] $path
}

puts "image: drawing [llength [[ord::get_db_block] getInsts]] instances"
gui::show "heron_draw $::env(HERON_IMAGE)" false
puts "image: $::env(HERON_IMAGE)"
