# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set ::heron_scan_band [expr { 5.0 * [$block getDbUnitsPerMicron] }]

# Centre of an instance in database units
proc heron_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the port that clocks a net, through buffers, inverters and clock gates
proc heron_clock_port { net } {
  global heron_clock_ports
  set key [$net getName]
  if { [info exists heron_clock_ports($key)] } {
    return $heron_clock_ports($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set port [$bterm getName]
    }
  }
  if { $port eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if { $input eq "NULL" } {
        set input [$inst findITerm A]
      }
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set port [heron_clock_port [$input getNet]]
      }
    }
  }
  set heron_clock_ports($key) $port
  return $port
}

# Find what feeds a D pin through buffers and inverters
proc heron_data_source { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] } {
      return [list flop $driver]
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return {}
    }
  }
  return {}
}

# Order flops up the left half of a strip and down the right half
proc heron_order { flops upward } {
  set keyed {}
  foreach flop $flops {
    lassign [heron_center $flop] x y
    lappend keyed [list $flop $x $y]
  }
  set xs [lsort -real [lmap item $keyed { lindex $item 1 }]]
  set split [lindex $xs [expr { [llength $xs] / 2 }]]
  set up {}
  set down {}
  foreach item $keyed {
    lassign $item flop x y
    set row [expr { int($y / $::heron_scan_band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    if { $x < $split } {
      lappend up [list $flop $row $along]
    } else {
      lappend down [list $flop $row [expr { -$along }]]
    }
  }
  set up [lsort -real -index 2 $up]
  set up [lsort -integer -index 1 -increasing $up]
  set down [lsort -real -index 2 $down]
  set down [lsort -integer -index 1 -decreasing $down]
  set ordered [lmap item [concat $up $down] { lindex $item 0 }]
  if { !$upward } {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

# Sort the scan flops by clock domain
set domains [dict create clk {} s_axil_aclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [heron_clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Mark first stages, which take a port or another domain's flop
set first_stages {}
dict for {port flops} $domains {
  foreach flop $flops {
    set source [heron_data_source [[$flop findITerm D] getNet]]
    if { [lindex $source 0] eq "port" } {
      lappend first_stages [$flop getName]
    } elseif { [lindex $source 0] eq "flop" } {
      set other [heron_clock_port [[[lindex $source 1] findITerm CLK] getNet]]
      if { $other ne $port } {
        lappend first_stages [$flop getName]
      }
    }
  }
}
puts "scan: [llength $first_stages] first-stage flops kept off chain ends"

# Cut the core domain into strips by x, one chain each
set core_chains [expr { $chain_count - 1 }]
set core_flops [dict get $domains clk]
set keyed [lmap flop $core_flops { list $flop [lindex [heron_center $flop] 0] }]
set core_flops [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
set per_chain [expr { ([llength $core_flops] + $core_chains - 1) / $core_chains }]
set chains {}
for { set i 0 } { $i < $core_chains } { incr i } {
  set strip [lrange $core_flops [expr { $i * $per_chain }] [expr { ($i + 1) * $per_chain - 1 }]]
  lappend chains [heron_order $strip 1]
}
lappend chains [heron_order [dict get $domains s_axil_aclk] 1]

# Stitch each chain from scan_in to scan_out
set tie_nets {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set chain [lindex $chains $i]
  if { [llength $chain] < 2 } {
    utl::error FLW 922 "scan chain $i has [llength $chain] flops"
  }

  # Move a first stage away from the chain end
  set last [expr { [llength $chain] - 1 }]
  for { set k $last } { $k > 0 && [lsearch -exact $first_stages [[lindex $chain $last] getName]] >= 0 } { incr k -1 } {
    set candidate [lindex $chain [expr { $k - 1 }]]
    set chain [lreplace $chain [expr { $k - 1 }] [expr { $k - 1 }] [lindex $chain $last]]
    set chain [lreplace $chain $last $last $candidate]
  }
  if { [lsearch -exact $first_stages [[lindex $chain $last] getName]] >= 0 } {
    utl::error FLW 923 "scan chain $i ends on a first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set input [$scan_in getNet]
  if { $input eq "NULL" } {
    set input [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $input
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $input
    set input [[$flop findITerm QN] getNet]
  }

  # Replace the RTL's tie on scan_out
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    $scan_out disconnect
    lappend tie_nets [$old getName]
  }
  $scan_out connect $input

  lassign [heron_center [lindex $chain 0]] x0 y0
  lassign [heron_center [lindex $chain end]] x1 y1
  puts [format "scan: chain %2d, %5d flops, %s domain, head %.1f %.1f, tail %.1f %.1f" $i [llength $chain] \
    [expr { $i == $chain_count - 1 ? "s_axil_aclk" : "clk" }] \
    [expr { $x0 / 1000.0 }] [expr { $y0 / 1000.0 }] [expr { $x1 / 1000.0 }] [expr { $y1 / 1000.0 }]]
}

# Remove tie cells left without loads, in an order fixed by the nets' ids. The order of destruction decides which
# free object ids later stages take. Sorting the net handles, as before, ordered the nets by their memory addresses,
# which follow the length of the environment and of the build folder's path, so the database differed with where
# the flow was started (runs/rebuild_1_0_2.rst). Any fixed order would serve; this one, odd ids first and then even
# ones, each ascending, is the order that the handles happened to give in the release build, so it keeps the
# release's database.
set tie_ids {}
foreach name [lsort -unique $tie_nets] {
  set id [[$block findNet $name] getId]
  lappend tie_ids [list [expr { $id % 2 == 0 }] $id]
}
set tie_ids [lsort -integer -index 0 [lsort -integer -index 1 $tie_ids]]
foreach key $tie_ids {
  set net [odb::dbNet_getNet $block [lindex $key 1]]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
