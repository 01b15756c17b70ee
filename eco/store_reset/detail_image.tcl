# Release 1.2 detail picture

read_db $::env(HERON_ODB)

proc heron_detail { path } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true

  # New cells and their nets stand out, with no other wire drawn
  select -type Inst -name "$::env(HERON_ECO_PREFIX)*" -highlight 7
  select -type Net -name "$::env(HERON_ECO_PREFIX)net_*" -highlight 5
  save_image -area $::env(HERON_AREA) -resolution $::env(HERON_RESOLUTION) $path
}

gui::show "heron_detail $::env(HERON_IMAGE)" false
puts "image: $::env(HERON_IMAGE)"
