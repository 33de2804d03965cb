# Routing layers and the capacity kept back for detailed routing
#
# M6 carries most of the sideways wires out of the SRAMs' pin edges, and its overflow at global
# route sits on edges that still have free tracks. We keep back less of it than of the others.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
