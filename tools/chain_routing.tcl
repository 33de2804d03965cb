# The router's own hold on the SRAM clock chains in the main route, sourced by flow/chain_nets.tcl
#
# set_net_routing keeps the chain nets on M6 and M7 (ways into pins free), and a length bound
# that no chain reaches makes the routers take them first and give way last.
set_net_routing -layers $::env(CLOCK_TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER) -max_length 1000 $::chain_net_names
