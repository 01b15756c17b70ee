# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set inverted 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN?x([1-4])_ASAP7_75t_(.+)$} $master -> strength flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_${flavour}]
  if { $scan_master eq "NULL" } {
    utl::error FLW 911 "no scan twin for $master"
  }

  # Build the scan flop beside the plain one
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  [$scan findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan findITerm D] connect [[$inst findITerm D] getNet]
  [$scan findITerm SE] connect $scan_enable

  # Drive Q through an inverter, since SDFH has only QN
  if { [$inst findITerm QN] ne "NULL" } {
    set output [[$inst findITerm QN] getNet]
    incr plain
  } else {
    set output [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${flavour}] "${name}_q"]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
    incr inverted
  }
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  [$scan findITerm QN] connect $output

  odb::dbInst_destroy $inst
  $scan rename $name
}

puts "scan: $plain flops swapped to SDFH, $inverted through an output inverter"
