# Flops that a repair sized up go back to the smallest scan flop where the slack allows
#
# A scan flop of drive 2 to 4 draws about twice the internal power of SDFHx1, most of it at the
# clock pin. A flop is taken down where the setup through its output at the slow corner stays at
# FLOP_SIZING_SETUP_MARGIN or more, its output's edge within VT_SWAP_SLEW and the hold at its
# inputs at ECO_HOLD_MARGIN or more, and put back otherwise. The smaller cell fits inside the larger one's place, and the ECO routes
# the flop's nets again.

set ::flop_sizing_margin $::env(FLOP_SIZING_SETUP_MARGIN)
set ::flop_sizing_hold $::env(ECO_HOLD_MARGIN)
set flop_small [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

proc flop_sizing_ok { inst } {
  set name [$inst getName]
  set setup [get_property [get_pins $name/QN] slack_max]
  if { $setup ne "" && $setup < $::flop_sizing_margin } { return 0 }
  set slew [get_property [get_pins $name/QN] slew_max]
  if { $slew ne "" && $slew > $::vt_swap_slew } { return 0 }
  foreach pin { D SI } {
    set hold [get_property [get_pins $name/$pin] slack_min]
    if { $hold ne "" && $hold < $::flop_sizing_hold } { return 0 }
  }
  return 1
}

set flop_candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^SDFHx[234]_ASAP7_75t_L$} [[$inst getMaster] getName]] } {
    lappend flop_candidates $inst
  }
}
set flop_down 0
foreach inst $flop_candidates {
  set master [$inst getMaster]
  $inst swapMaster $flop_small
  if { [flop_sizing_ok $inst] } {
    incr flop_down
  } else {
    $inst swapMaster $master
  }
}
utl::info FLW 908 "Flop sizing: $flop_down of [llength $flop_candidates] flops of drive 2 to 4 taken to SDFHx1;\
  setup [format %.2f [sta::worst_slack -max]] ps, hold [format %.2f [sta::worst_slack -min]] ps."
