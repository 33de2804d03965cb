# Scan flops in place of the plain flops, after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The reset synchronizer's flops have asynchronous pins that no scan flop offers, so only flops
# with D, CLK and one output are replaced. SDFH has only QN: a flop with Q keeps its polarity
# through an inverter behind the scan flop, so the register holds the same value as before.
set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
set inverters 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF(H|L)(QN|Q)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive flavor] } {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if { $scan_master eq "NULL" } {
    utl::error FLW 910 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  set out [[$inst findITerm $output] getNet]
  if { $output eq "QN" } {
    if { $out ne "NULL" } {
      [$scan findITerm QN] connect $out
    }
  } else {
    set inverted [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $inverted
    if { $out ne "NULL" } {
      set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_${flavor}"] "${name}_q"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $out
      incr inverters
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}

# every flop left must be one of the synchronizer's
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] && ![string match DFFASR* $master_name] } {
    utl::error FLW 911 "Flop [$inst getName] ($master_name) was not replaced."
  }
}
puts "Replaced $replaced flops by scan flops, $inverters of them with an inverter on Q."
