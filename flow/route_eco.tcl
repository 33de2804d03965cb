# ECO on the detailed-routed database, ahead of fill (the detailed-route step's last hook).
#
# A switching port must meet a buffer, not logic. The placement repair rebuilds logic cones and
# may fold a port buffer into a gate, and mending that earlier moved the whole design (runs/007),
# so every port that meets logic gets its buffer back here, on the routed layout. Surplus hold
# buffers are then taken out, setup is held to ECO_SETUP_MARGIN and hold to ECO_HOLD_MARGIN on
# the extracted parasitics (plan, Timing margins), and cells with setup to spare move to LVT.
# Only new and changed cells move; the wires of the nets that touch them are destroyed and routed
# again, incrementally. The database before the ECO is kept as 5_2_route_pre_eco.odb, so that the
# ECO can be run again on its own.

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set eco_setup_margin [eco_env ECO_SETUP_MARGIN 16]
set eco_hold_margin [eco_env ECO_HOLD_MARGIN 0]
set eco_port_buffer [eco_env ECO_PORT_BUFFER BUFx4_ASAP7_75t_L]
set eco_dir [file dirname [file normalize [info script]]]
set eco_block [ord::get_db_block]

if { [eco_env ECO_SAVE_PRE 1] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
}

# Parasitics of the routed layout, read for each corner
proc eco_extract { name } {
  if { ![info exists ::eco_rcx_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::eco_rcx_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    utl::info FLW 970 "ECO $name: $corner setup [format %.2f [sta::worst_slack -max -corner $corner]] ps,\
      hold [format %.2f [sta::worst_slack -min -corner $corner]] ps"
  }
}

# Placement of every cell before the ECO, to find what changed after it. A cell that only takes
# another threshold flavour keeps its footprint and pins, so the flavour is left out.
proc eco_footprint { inst } {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc eco_snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    dict set state [$inst getName] [list [eco_footprint $inst] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
  }
  return $state
}

# Ports that meet logic: an input whose net reaches anything but buffers or inverters, an output
# driven by anything but one. The clock port feeds the tree and is left alone.
proc eco_unbuffered_ports { block } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    if { [lsearch -exact $clock_ports [$bterm getName]] >= 0 } { continue }
    set direction [$bterm getIoType]
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } { continue }
      set is_buffer [regexp {^(BUF|INV)} [$master getName]]
      if { $direction eq "INPUT" && [$iterm isInputSignal] && !$is_buffer } { set logic 1 }
      if { $direction eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer } { set logic 1 }
    }
    if { $logic } { lappend ports $bterm }
  }
  return $ports
}

eco_extract 5_2_route_pre_eco
set eco_before [eco_snapshot $eco_block]

# Routing layers as the global route had them
source $eco_dir/global_route_layers.tcl
global_route -start_incremental

set eco_ports [eco_unbuffered_ports $eco_block]
utl::info FLW 971 "ECO: [llength $eco_ports] ports meet logic with no buffer."
foreach bterm $eco_ports {
  set name [$bterm getName]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$eco_block getDbUnitsPerMicron] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$eco_block getDbUnitsPerMicron] }]
  utl::info FLW 972 "ECO: port buffer on $name ([$bterm getIoType]) at $x $y."
  insert_buffer -buffer_cell $eco_port_buffer -net [[$bterm getNet] getName] \
    -location [list $x $y] -buffer_name eco_port_buf_$safe -net_name eco_port_net_$safe
}

set_dont_use $::env(DONT_USE_CELLS)

# Slew and load on the scan-enable trees. scan_en is held constant in both modes, so no timing
# step sees those nets switch, while sign-off checks the slew of every pin (13 clock-gate enables
# over the limit at SS in run 23). The case analysis is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
utl::info FLW 977 "ECO: slew slack [format %.2f [sta::max_slew_check_slack]] ps with scan_en free."
repair_design -slew_margin 10 -verbose
utl::info FLW 978 "ECO: slew slack [format %.2f [sta::max_slew_check_slack]] ps with scan_en free, after repair."
set_case_analysis 0 [get_ports scan_en]

source $eco_dir/hold_takeback.tcl

repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -verbose

# The last hold repair, so its margin covers the sign-off's extraction against this one
if { [sta::worst_slack -min -corner fast] < $eco_hold_margin || [sta::worst_slack -min -corner slow] < $eco_hold_margin } {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal -verbose
}

source $eco_dir/vt_swap.tcl
source $eco_dir/flop_sizing.tcl

# Legalize only new and changed cells
set eco_locked {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if { ![dict exists $eco_before $name] } { continue }
  set loc [$inst getLocation]
  set now [list [eco_footprint $inst] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
  if { $now eq [dict get $eco_before $name] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
detailed_placement
foreach inst $eco_locked { $inst setPlacementStatus PLACED }
utl::info FLW 973 "ECO placement violations: [check_placement -verbose]."

# Nets whose pins were added, moved or changed lose their wires and are routed again
set eco_changed 0
set eco_nets [dict create]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set loc [$inst getLocation]
  set now [list [eco_footprint $inst] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
  if { [dict exists $eco_before $name] && $now eq [dict get $eco_before $name] } { continue }
  incr eco_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set eco_nets [$net getName] $net }
  }
}
foreach bterm $eco_ports { dict set eco_nets [[$bterm getNet] getName] [$bterm getNet] }
foreach name $::takeback_nets {
  set net [$eco_block findNet $name]
  if { $net ne "NULL" } { dict set eco_nets $name $net }
}
set eco_removed 0
dict for {name inst_state} $eco_before {
  if { [$eco_block findInst $name] eq "NULL" } { incr eco_removed }
}
set eco_wires 0
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire; incr eco_wires }
}
utl::info FLW 974 "ECO: $eco_changed new or changed cells, $eco_removed removed, $eco_wires nets to route again."

global_route -end_incremental

if { ![info exists ::all_args] } {
  set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
}
detailed_route {*}$::all_args

eco_extract 5_2_route_eco
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}

# The takeback's timing does not see a joined net's wire until it is routed again, so a hold
# buffer that also drove a long net can leave a weak driver on it (an INVx1 on both wheel
# macros' write data read 477 ps here and 468 ps at the sign-off). Slew is therefore repaired
# once more on the new extraction, and only the nets that this touches are routed again.
set eco_slew [sta::max_slew_check_slack]
utl::info FLW 979 "ECO: slew slack [format %.2f $eco_slew] ps on the routed ECO."
if { $eco_slew < 10 } {
  set eco_before [eco_snapshot $eco_block]
  global_route -start_incremental
  repair_design -slew_margin 10 -verbose
  set eco_locked {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if { ![dict exists $eco_before $name] } { continue }
    set loc [$inst getLocation]
    set now [list [eco_footprint $inst] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
    if { $now eq [dict get $eco_before $name] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend eco_locked $inst
    }
  }
  detailed_placement
  foreach inst $eco_locked { $inst setPlacementStatus PLACED }
  set eco_nets [dict create]
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    set loc [$inst getLocation]
    set now [list [eco_footprint $inst] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
    if { [dict exists $eco_before $name] && $now eq [dict get $eco_before $name] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set eco_nets [$net getName] $net }
    }
  }
  dict for {name net} $eco_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  utl::info FLW 980 "ECO: [dict size $eco_nets] nets routed again for slew."
  global_route -end_incremental
  detailed_route {*}$::all_args
  eco_extract 5_2_route_slew
  utl::info FLW 979 "ECO: slew slack [format %.2f [sta::max_slew_check_slack]] ps after the slew repair."
}
