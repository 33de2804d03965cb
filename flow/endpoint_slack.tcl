# Hold slack at the fast corner and setup slack at the slow corner of every timing endpoint

proc endpoint_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set endpoint_corners [endpoint_env ENDPOINT_CORNERS "slow fast"]
set endpoint_parasitics $::env(ENDPOINT_PARASITICS)
set endpoint_table $::env(ENDPOINT_TABLE)

# Libraries of each corner, as the flow or the sign-off reads them
define_corners {*}$endpoint_corners
foreach corner $endpoint_corners {
  set libraries [endpoint_env ENDPOINT_LIBS_[string toupper $corner] ""]
  if { $libraries eq "" } {
    utl::error FLW 980 "No libraries given for the $corner corner (ENDPOINT_LIBS_[string toupper $corner])."
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ENDPOINT_DB)

# The sign-off writes its constraints in ns, while the libraries count in ps
set sdc_unit [endpoint_env ENDPOINT_SDC_TIME_UNIT ""]
if { $sdc_unit ne "" } {
  set_cmd_units -time $sdc_unit
}
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Parasitics as each repair saw them. After the tree, the clock wires are priced on M5 as
# flow/cts_prepare.tcl sets them; the global-route stage reloads the platform's values alone.
switch $endpoint_parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $endpoint_corners {
      read_spef -corner $corner $::env(ENDPOINT_SPEF_[string toupper $corner])
    }
  }
  default {
    utl::error FLW 981 "ENDPOINT_PARASITICS is $endpoint_parasitics, not placement, global_routing or spef."
  }
}

# Worst slack of each endpoint at one corner, in ps. Recovery and removal checks at the
# reset pins are left out.
proc endpoint_slacks { side corner roles } {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -corner $corner \
      -group_path_count 100000000 -endpoint_path_count 1] {
    if { [lsearch -exact $roles [$end check_role]] < 0 } { continue }
    set name [string map {\\ {}} [get_full_name [$end pin]]]
    set slack [expr { [$end slack] * 1e12 }]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
    dict set ::endpoint_pins $name [$end pin]
  }
  return $slacks
}

set endpoint_pins [dict create]
set columns {}
if { "fast" in $endpoint_corners } {
  set hold [endpoint_slacks min fast {hold "output hold"}]
  lappend columns hold_fast
}
if { "slow" in $endpoint_corners } {
  set setup [endpoint_slacks max slow {setup "output setup"}]
  lappend columns setup_slow
}
if { [dict size $endpoint_pins] == 0 } {
  utl::error FLW 982 "No timing endpoint found in $::env(ENDPOINT_DB)."
}

# Kind and driver of each endpoint. A later buffer or resize shows as a new driver.
proc endpoint_driver { pin } {
  if { [$pin is_top_level_port] } {
    set net [[sta::sta_to_db_port [$pin port]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if { $net eq "NULL" } { return {- -} }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set instance [$driver getInst]
    return [list [string map {\\ {}} [$instance getName]] [[$instance getMaster] getName]]
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "INPUT" } { return [list [$port getName] port] }
  }
  return {- -}
}

proc endpoint_kind { pin } {
  if { [$pin is_top_level_port] } { return output }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { [$master isBlock] } { return sram }
  if { [string match ICG* [$master getName]] } { return clock_gate }
  return register
}

set stream [open $endpoint_table w]
puts $stream [join [concat endpoint kind driver driver_cell $columns] \t]
foreach name [lsort [dict keys $endpoint_pins]] {
  set pin [dict get $endpoint_pins $name]
  set row [concat [list $name [endpoint_kind $pin]] [endpoint_driver $pin]]
  foreach column $columns {
    set values [expr { $column eq "hold_fast" ? $hold : $setup }]
    lappend row [expr { [dict exists $values $name] ? [format %.2f [dict get $values $name]] : "-" }]
  }
  puts $stream [join $row \t]
}
close $stream

foreach column $columns {
  set values [expr { $column eq "hold_fast" ? $hold : $setup }]
  set worst [tcl::mathfunc::min {*}[dict values $values]]
  utl::info FLW 983 "Endpoint slack: $column of [dict size $values] endpoints, worst [format %.2f $worst] ps."
}
utl::info FLW 984 "Endpoint slack: [dict size $endpoint_pins] endpoints written to $endpoint_table."
