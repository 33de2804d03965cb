# Hold buffers that the extracted layout shows to be surplus are taken out.
#
# The repairs after the tree and after global route pad hold on estimates. On the routed layout a
# hold buffer goes where the hold slack behind it, less its own delay at the fast corner, still
# clears the plan's hold margin, and the setup slack through its driver stays above the setup
# margin or only gains. Removals are decided one at a time, the most surplus first, on timing
# updated after each. The nets that a removal joins lose their wires and are routed again with
# the rest of the ECO.

set takeback_hold_margin $::env(TAKEBACK_HOLD_MARGIN)
set takeback_setup_margin $::env(TAKEBACK_SETUP_MARGIN)

proc takeback_arrival { pin_name } {
  set pin [sta::get_port_pin_error "pin" [get_pins $pin_name]]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
  if { $path eq "NULL" } { return "" }
  expr { [$path arrival] * 1e12 }
}

proc takeback_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { return "" }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# candidates, most surplus first
set takeback_candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } { continue }
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } { continue }
  set name [$inst getName]
  set delay [expr { [takeback_arrival $name/Y] - [takeback_arrival $name/A] }]
  set slack [get_property [get_pins $name/Y] slack_min]
  lappend takeback_candidates [list $name [expr { $slack - $delay }]]
}
set takeback_candidates [lsort -real -decreasing -index 1 $takeback_candidates]
utl::info FLW 900 "Hold takeback: [llength $takeback_candidates] hold buffers on the routed layout."

set takeback_report [open $::env(REPORTS_DIR)/hold_takeback.tsv w]
puts $takeback_report "buffer\tcell\tdelay_ps\thold_slack_ps\thold_left_ps\tsetup_slack_ps\tdecision"
set takeback_removed 0
set ::takeback_nets {}
foreach candidate $takeback_candidates {
  set name [lindex $candidate 0]
  set inst [[ord::get_db_block] findInst $name]
  set cell [[$inst getMaster] getName]
  set delay [expr { [takeback_arrival $name/Y] - [takeback_arrival $name/A] }]
  set hold [get_property [get_pins $name/Y] slack_min]
  set left [expr { $hold - $delay }]
  set driver [takeback_driver [$inst findITerm A]]
  set setup_through [get_property [get_pins $name/A] slack_max]
  set setup_driver $setup_through
  if { $driver ne "" && [llength [get_pins -quiet $driver]] == 1 } {
    set setup_driver [get_property [get_pins $driver] slack_max]
  }
  set decision kept
  if { $left >= $takeback_hold_margin &&
       ($setup_driver >= $takeback_setup_margin || $setup_through <= $setup_driver + 0.5) } {
    set in_net [[[$inst findITerm A] getNet] getName]
    set out_net [[[$inst findITerm Y] getNet] getName]
    set cells [get_cells $name]
    if { [llength $cells] != 1 } {
      utl::error FLW 901 "Hold takeback: $name does not name one cell."
    }
    remove_buffers $cells
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      utl::error FLW 902 "Hold takeback: $name is still in the layout after its removal."
    }
    lappend ::takeback_nets $in_net $out_net
    incr takeback_removed
    set decision removed
  }
  puts $takeback_report [join [list $name $cell [format %.2f $delay] [format %.2f $hold] \
    [format %.2f $left] [format %.2f $setup_driver] $decision] \t]
}
close $takeback_report
utl::info FLW 903 "Hold takeback: $takeback_removed hold buffers removed, hold [format %.2f [sta::worst_slack -min]] ps,\
  setup [format %.2f [sta::worst_slack -max]] ps before routing."
