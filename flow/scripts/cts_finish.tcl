# Clock tree completion

set block [ord::get_db_block]

# Find the nets below a clock net, through tree buffers, that clock registers
proc heron_clock_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|INV|CLKBUF|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] } {
        set clocks_registers 1
      }
    }
    if { $clocks_registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro on the leaf that clocks the register nearest its clock pin
set leaves_of [dict create]
foreach entry $::heron_macro_clocks {
  lassign $entry name net_name
  if { ![dict exists $leaves_of $net_name] } {
    dict set leaves_of $net_name [heron_clock_leaves [$block findNet $net_name]]
  }
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_distance 1e12
  foreach leaf [dict get $leaves_of $net_name] {
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set sink [[$iterm getInst] getBBox]
      set distance [expr { abs([$sink xMin] - $x) + abs([$sink yMin] - $y) }]
      if { $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 931 "no register tree below $net_name for macro $name"
  }
  $pin connect $best
  puts [format "cts: %s on %s, %.1f um from a register it shares" $name [$best getName] [expr { $best_distance / 1000.0 }]]
}

# Time the built tree, with port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(HERON_SDC)
estimate_parasitics -placement

# Pad the axil_clk root until its registers' mean arrival is within half a buffer of clk's. Paths between
# the two domains are timed as synchronous, and the small axil_clk tree alone is about 200 ps early, which
# left some 7,000 hold misses.
set axil_root [[[$block findBTerm s_axil_aclk] getNet] getName]
set core_arrival [mean_clock_arrival clk slow]
set gap [expr { $core_arrival - [mean_clock_arrival axil_clk slow] }]
for { set pads 0 } { $gap > 12.0 && $pads < 24 } { incr pads } {
  insert_buffer -buffer_cell $::env(HERON_CLOCK_PAD) -net $axil_root -buffer_name heron_axil_pad_$pads
  estimate_parasitics -placement
  set gap [expr { $core_arrival - [mean_clock_arrival axil_clk slow] }]
}
puts [format "cts: %d pads on the axil_clk root, %.1f ps short of clk's mean arrival of %.1f ps" $pads $gap $core_arrival]

# Report the tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
