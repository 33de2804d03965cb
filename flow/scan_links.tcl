# Scan links of a finished layout: hold buffers on each link, clock arrivals at both flops and
# the link's length, one line a link, at the fast corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LINKS_STAGE).odb $::env(LINKS_STAGE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(LINKS_STAGE).spef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc clock_arrival { pin_name } {
  set pin [sta::get_port_pin_error "pin" [get_pins $pin_name]]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  expr { [$path arrival] * 1e12 }
}

# The clock gate above a flop: the first ICG met walking up from its clock pin through buffers
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "" }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $cell] } { return [[$driver getInst] getName] }
    if { ![regexp {^(BUF|INV|CKINV)} $cell] } { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return "" }
  }
}

set out [open $::env(LINKS_OUT) w]
puts $out "capture\tlaunch\thold_buffers\thold_ps\tlaunch_clock_ps\tcapture_clock_ps\tlength_um\tsame_leaf\tsame_gate"
set links 0
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } { continue }
  set si [$inst findITerm SI]
  set net [$si getNet]
  set buffers 0
  set launch ""
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if { [regexp {^SDF[HL]x} $cell] } { set launch $source; break }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $cell] } { break }
    if { [string match hold* [$source getName]] } { incr buffers }
    set net [[$source findITerm A] getNet]
  }
  if { $launch eq "" } { continue }
  set capture_clock [clock_arrival "[$inst getName]/CLK"]
  set launch_clock [clock_arrival "[$launch getName]/CLK"]
  set slack [expr { [get_property [get_pins "[$inst getName]/SI"] slack_min] }]
  lassign [center $inst] x0 y0
  lassign [center $launch] x1 y1
  set length [expr { (abs($x0 - $x1) + abs($y0 - $y1)) / double($units) }]
  set same_leaf [expr { [[$inst findITerm CLK] getNet] eq [[$launch findITerm CLK] getNet] }]
  set same_gate [expr { [clock_gate $inst] eq [clock_gate $launch] }]
  puts $out [join [list [$inst getName] [$launch getName] $buffers [format %.2f $slack] \
    [format %.2f $launch_clock] [format %.2f $capture_clock] [format %.2f $length] $same_leaf $same_gate] \t]
  incr links
}
close $out
puts "scan links: $links"
