# Routing layers and the capacity kept back for detailed routing
#
# At the macros' pin edges and over the macros, M6 is the only horizontal layer that the
# global router can use, and the core grid's M6 strap pairs cross them every 5.4 um. A
# reserve on M6 cost exactly the track that those edges lacked, so M6 keeps none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0
set_routing_layers -clock $::env(CLOCK_TRUNK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [file normalize [info script]]] chain_nets.tcl]
