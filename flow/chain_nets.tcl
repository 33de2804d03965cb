# SRAM clock chains first in routing, on their own layers
#
# The chain nets carry the wide rule sram_clock_wide, whose wire needs five free M6 or M7 tracks.
# Routed among the other nets, some chains found none in the channels between the SRAM rows and
# ran narrow on M5 to M7 (runs/021). CHAIN_ROUTING_TCL, where set, names a file that gives these
# nets to the router first and holds them to the rule's layers, by its own commands.

set chain_net_names {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "sram_clock_wide" } {
    lappend chain_net_names [$net getName]
  }
}
if { [llength $chain_net_names] == 0 } {
  utl::error FLW 905 "No net carries the rule sram_clock_wide."
}
set ::chain_net_names $chain_net_names
if { [info exists ::env(CHAIN_ROUTING_TCL)] && $::env(CHAIN_ROUTING_TCL) ne "" } {
  source $::env(CHAIN_ROUTING_TCL)
  utl::info FLW 906 "[llength $chain_net_names] SRAM clock chain nets go first, on\
    $::env(CLOCK_TRUNK_MIN_LAYER) to $::env(MAX_ROUTING_LAYER)."
}
