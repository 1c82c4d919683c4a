# Global routing capacity by layer. Metal2 carries most pin access, so it keeps the most room.
# With 0.65 on Metal2 and 0.5 on Metal3, 130 edges in the two dense halves of the staging logic
# stayed over capacity after 30 rip-up rounds; 0.5 and 0.35 give them the room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
