# Leakage: cells with setup to spare take a higher threshold of the same cell
#
# The flavours of one function and size share their footprint and pins, so a swap moves nothing
# and needs no new wire. SLVT goes to LVT first, then logic on LVT goes to RVT, whose leakage at
# SS is about a seventh of LVT's. A cell is swapped where the setup slack through it at the slow
# corner stays at VT_SWAP_SETUP_MARGIN or more afterwards and its outputs' edges stay within
# VT_SWAP_SLEW, and swapped back otherwise. A slow RVT edge on a long wire read up to 37 ps later
# at the sign-off than on the flow's extraction, and three went over the slew limit (runs/022). Flops,
# clock gates and clock cells stay on LVT (plan, Timing budgets). A slower cell only adds to hold.

# The flow sources this file inside a procedure, so what the procedures share is global.
set ::vt_swap_margin $::env(VT_SWAP_SETUP_MARGIN)
set ::vt_swap_guard 10
set ::vt_swap_slew $::env(VT_SWAP_SLEW)
set ::vt_swap_db [ord::get_db]
if { [$::vt_swap_db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
  read_lef -library $::env(VT_SWAP_LEF)
}
if { [$::vt_swap_db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
  utl::error FLW 907 "No RVT cells in the database after reading $::env(VT_SWAP_LEF)."
}

proc vt_swap_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if { $slack ne "" && $slack < $worst } { set worst $slack }
  }
  return $worst
}

# The slowest edge at the cell's outputs, at the slow corner
proc vt_swap_slew { inst } {
  set worst 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if { $slew ne "" && $slew > $worst } { set worst $slew }
  }
  return $worst
}

set ::vt_swap_clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } { dict set ::vt_swap_clock_nets [$net getName] 1 }
}

proc vt_swap_pass { from to } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } { continue }
    if { ![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base] } { continue }
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base] } { continue }
    # The RVT XOR2 and XNOR2 views of the fast corner lack arcs that the slow ones have.
    if { $to eq "R" && [regexp {^X(N)?OR2} $base] } { continue }
    set other [$::vt_swap_db findMaster ${base}_ASAP7_75t_${to}]
    if { $other eq "NULL" || [$other getWidth] != [$master getWidth] } { continue }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [dict exists $::vt_swap_clock_nets [$net getName]] } { set clocked 1 }
    }
    if { $clocked } { continue }
    set slack [vt_swap_slack $inst]
    if { $slack >= 1e9 } { continue }
    if { $slack >= $::vt_swap_margin + $::vt_swap_guard } {
      lappend candidates [list $inst $master $other $slack]
    }
  }

  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst master other
    $inst swapMaster $other
    if { [vt_swap_slack $inst] < $::vt_swap_margin || [vt_swap_slew $inst] > $::vt_swap_slew } {
      $inst swapMaster $master
      incr kept
    } else {
      incr swapped
    }
  }
  utl::info FLW 904 "Threshold swap $from to $to: $swapped cells swapped, $kept kept for setup, of\
    [llength $candidates] with [expr { $::vt_swap_margin + $::vt_swap_guard }] ps or more; setup\
    [format %.2f [sta::worst_slack -max]] ps."
}

vt_swap_pass SL L
vt_swap_pass L R
