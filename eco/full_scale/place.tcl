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

# Lock every start cell, take out fill, and legalize the new cells alone
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [string match "${prefix}*" [$inst getName]] } {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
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
remove_fillers
set seeds [dict create]
foreach inst $new_cells {
  dict set seeds [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose
set worst 0.0
foreach inst $new_cells {
  lassign [dict get $seeds [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst [expr { max($worst, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0) }]
}
puts [format "eco place: new cells legalized, largest move %.1f um from the seed" $worst]

# Give the start cells their statuses back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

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

# Walk the scan chains from their inputs
set chain_of [dict create]
set next_of [dict create]
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while { $net ne "NULL" } {
    set following ""
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
        set following [$iterm getInst]
      }
    }
    if { $following eq "" } {
      break
    }
    dict set chain_of [$following getName] $chain
    incr length
    set net [[$following findITerm QN] getNet]
  }
  puts "eco scan: chain $chain holds $length flops before the change"
}

# Join each new flop to a scan enable net and splice it between two neighbours of a core chain
set scan_nets [dict create]
foreach item $flops {
  set flop [lindex $item 0]
  lassign [center $flop] fx fy
  set best ""
  set best_cost 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $chain_of $name] || [dict get $chain_of $name] == 15 } {
      continue
    }
    set si [$inst findITerm SI]
    set link [$si getNet]
    set driver ""
    foreach iterm [$link getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![dict exists $chain_of [$driver getName]] } {
      continue
    }
    lassign [center $inst] bx by
    lassign [center $driver] ax ay
    set cost [expr { abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($bx - $ax) - abs($by - $ay) }]
    if { $best eq "" || $cost < $best_cost } {
      set best $inst
      set best_cost $cost
    }
  }
  set link [[$best findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$flop getName] $chain
  dict incr scan_nets $chain
  puts [format "eco scan: %s into chain %d before %s, %.1f um more wire" [$flop getName] $chain [$best getName] \
    [expr { $best_cost / 1000.0 }]]
}
dict for { chain count } $scan_nets {
  puts "eco scan: chain $chain gains $count flops"
}

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
set fill_after [fill_count $block]
puts "eco place: $fill_before fill and decap cells before, $fill_after after"
write_db $::env(HERON_ECO_PLACED)
puts "eco place: written to $::env(HERON_ECO_PLACED)"
