# Heron-CEC FULL_SCALE ECO placement, clock and scan

read_db $::env(HERON_ECO_NETLIST)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_
set leaf_limit $::env(HERON_ECO_LEAF_LIMIT)

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Sort the new cells from the rest
set new_cells {}
foreach inst [$block getInsts] {
  if { [string match "${prefix}*" [$inst getName]] } {
    lappend new_cells $inst
  }
}
puts "eco place: [llength $new_cells] new cells"

# Seed each new cell at the mean of its placed neighbours, repeating so that cells between new cells settle
set core [$block getCoreArea]
set seeded [dict create]
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        set name [$neighbour getName]
        if { [string match "${prefix}*" $name] && ![dict exists $seeded $name] } {
          continue
        }
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set seeded [$inst getName] 1
    }
  }
}
if { [dict size $seeded] != [llength $new_cells] } {
  utl::error FLW 931 "[expr { [llength $new_cells] - [dict size $seeded] }] new cells have no placed neighbour"
}

# Take out fill first (remove_fillers leaves a locked fill cell in place), lock every start cell, and legalize the new
# cells alone
proc fill_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count $block]
set fill_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
}
remove_fillers
if { [fill_count $block] != 0 } {
  utl::error FLW 934 "[fill_count $block] fill cells left after remove_fillers"
}
set statuses [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if { [string match "${prefix}*" [$inst getName]] } {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set seeds [dict create]
foreach inst $new_cells {
  dict set seeds [$inst getName] [$inst getLocation]
}

detailed_placement
check_placement -verbose
set worst 0.0
foreach inst $new_cells {
  lassign [dict get $seeds [$inst getName]] x0 y0
  lassign [center $inst] x1 y1
  set worst [expr { max($worst, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0) }]
}
puts [format "eco place: new cells legalized, largest move %.1f um from the seed" $worst]

# Hang each new flop on the nearest free clock leaf that has room
set leaves {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match "clknet_leaf*clock_tap*" $name] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [center [$iterm getInst]] x y
      lappend leaves [list $net $x $y]
    }
  }
}
set added [dict create]
set flops [lsearch -all -inline -regexp [lmap inst $new_cells { list $inst [[$inst getMaster] getName] }] {SDFH}]
foreach item $flops {
  set flop [lindex $item 0]
  lassign [center $flop] fx fy
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    if { [dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $leaf_limit } {
      continue
    }
    set distance [expr { abs($x - $fx) + abs($y - $fy) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr added [$best getName]
  puts [format "eco clock: %s on %s, driver %.1f um away" [$flop getName] [$best getName] [expr { $best_distance / 1000.0 }]]
}
puts "eco clock: [llength $flops] flops on [dict size $added] leaves"

# Walk the scan chains from their inputs. A link may pass through hold buffers, and a flop's QN net may also feed
# functional logic, so each link is searched through buffers and inverters for the one scan input it reaches.
proc single_stage { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential] }]
}
proc next_on_chain { net } {
  set found {}
  set front [list $net]
  for { set depth 0 } { $depth < 8 && [llength $front] > 0 } { incr depth } {
    set following {}
    foreach link $front {
      foreach iterm [$link getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found $inst
        } elseif { [single_stage $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set front $following
  }
  if { [llength $found] > 1 } {
    utl::error FLW 936 "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}
set chain_of [dict create]
set chain_length [dict create]
set links {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set length 0
  while { 1 } {
    set following [next_on_chain $net]
    if { $following eq "" } {
      break
    }
    if { [dict exists $chain_of [$following getName]] } {
      utl::error FLW 937 "chain $chain meets [$following getName] a second time"
    }
    dict set chain_of [$following getName] $chain
    # A direct link from one chain flop's QN to the next one's SI is where a new flop can go
    set qn_net ""
    if { $previous ne "" } {
      set qn_net [[$previous findITerm QN] getNet]
    }
    if { $qn_net ne "" && [[$following findITerm SI] getNet] eq $qn_net && $chain != 15 } {
      lappend links [list $previous $following $chain]
    }
    incr length
    set previous $following
    set net [[$following findITerm QN] getNet]
  }
  dict set chain_length $chain $length
  puts "eco scan: chain $chain holds $length flops before the change"
}
puts "eco scan: [llength $links] direct links between chain flops outside chain 15"

# Join each new flop to its neighbour's scan enable net and splice it into the direct link that costs least wire
set scan_nets [dict create]
set used [dict create]
set spliced {}
foreach item $flops {
  set flop [lindex $item 0]
  lassign [center $flop] fx fy
  set best ""
  set best_cost 0
  set index 0
  foreach link $links {
    lassign $link driver inst chain
    if { ![dict exists $used $index] } {
      lassign [center $inst] bx by
      lassign [center $driver] ax ay
      set cost [expr { abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($bx - $ax) - abs($by - $ay) }]
      if { $best eq "" || $cost < $best_cost } {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  dict set used $best 1
  lassign [lindex $links $best] driver inst chain
  set link [[$inst findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$inst findITerm SE] getNet]
  dict incr scan_nets $chain
  lappend spliced [$flop findITerm SI] [$inst findITerm SI]
  puts [format "eco scan: %s into chain %d between %s and %s, %.1f um more wire" [$flop getName] $chain \
    [$driver getName] [$inst getName] [expr { $best_cost / 1000.0 }]]
}
dict for { chain count } $scan_nets {
  puts "eco scan: chain $chain gains $count flops, [dict get $chain_length $chain] to [expr { [dict get $chain_length $chain] + $count }]"
}

# Buffer the new scan links for hold in shift mode at FF. The flow's hold repair buffered the old links, and a new
# flop on another clock leaf can launch early enough to miss by about 10 ps on placement parasitics.
source flow/scripts/corner.tcl
read_corner FF
set ::clock_tree_built 1
read_sdc flow/constraints/heron_cec_shift.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_target $::env(HERON_ECO_HOLD_TARGET)
set hold_buffers 0
foreach iterm $spliced {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for { set round 0 } { $round < 3 } { incr round } {
    set slack [get_property [get_pins $pin_name] slack_min]
    if { $slack eq "" || $slack >= $hold_target } {
      break
    }
    insert_buffer -buffer_cell $::env(HERON_ECO_HOLD_BUFFER) -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_net_hold_$hold_buffers
    incr hold_buffers
    estimate_parasitics -placement
  }
  puts [format "eco hold: %s %.1f ps at FF in shift mode" $pin_name [get_property [get_pins $pin_name] slack_min]]
}
puts "eco hold: $hold_buffers buffers on [expr { [llength $spliced] }] new scan links"

# Legalize the hold buffers with every other cell locked
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
set new_cells {}
foreach inst [$block getInsts] {
  if { [string match "${prefix}*" [$inst getName]] && ![string match "${prefix}fill_*" [$inst getName]] } {
    lappend new_cells $inst
  }
}
check_placement -verbose

# Give the start cells their statuses back, and stop if any of them moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
  if { [dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

if { $moved != 0 } {
  utl::error FLW 935 "$moved start cells moved in legalization"
}
puts "eco place: no start cell moved"

# Put back every fill and decap cell, under its own name and place, that no new cell overlaps
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set given_way {}
foreach fill $fill_cells {
  lassign $fill name master x y orient status width height
  set overlap 0
  foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    if { $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    lappend given_way $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "eco place: $restored fill and decap cells put back, [llength $given_way] gave way to new cells"

# Fill what the new cells leave of each removed fill cell's span with fill of that cell's threshold voltage, widest
# first, as the flow's filler placement would, so that no other fill cell changes
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  regexp {_([A-Z]+)$} $name -> vt
  dict lappend fill_masters $vt [list [$master getWidth] $master]
}
set new_fill 0
foreach fill $fill_cells {
  lassign $fill name master x y orient status width height
  if { [lsearch -exact $given_way $name] < 0 } {
    continue
  }
  regexp {_([A-Z]+)$} $master -> vt
  set pieces [list [list $x [expr { $x + $width }]]]
  foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    if { $y0 >= $y + $height || $y1 <= $y } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if { $x1 <= $a || $x0 >= $b } {
        lappend cut $piece
        continue
      }
      if { $x0 > $a } {
        lappend cut [list $a $x0]
      }
      if { $x1 < $b } {
        lappend cut [list $x1 $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    while { $a < $b } {
      set chosen ""
      foreach entry [lsort -integer -decreasing -index 0 [dict get $fill_masters $vt]] {
        if { [lindex $entry 0] <= $b - $a } {
          set chosen [lindex $entry 1]
          break
        }
      }
      if { $chosen eq "" } {
        utl::error FLW 938 "a gap of [expr { $b - $a }] at ($a, $y) is narrower than every fill cell"
      }
      set inst [odb::dbInst_create $block $chosen "eco_fill_$new_fill"]
      $inst setOrient $orient
      $inst setLocation $a $y
      $inst setPlacementStatus PLACED
      incr new_fill
      set a [expr { $a + [$chosen getWidth] }]
    }
  }
}
puts "eco place: $new_fill new fill and decap cells in the spans left free"
set given_way_file [open $::env(HERON_ECO_PLACED).removed w]
puts $given_way_file [join [lsort $given_way] "\n"]
close $given_way_file

# Connect the new cells' supplies and check the whole placement, fill included
global_connect
check_placement -verbose
set fill_after [fill_count $block]
puts "eco place: $fill_before fill and decap cells before, $fill_after after, [expr { $fill_after - $restored }] of them new"
write_db $::env(HERON_ECO_PLACED)
puts "eco place: written to $::env(HERON_ECO_PLACED)"
