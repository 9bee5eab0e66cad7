# Global routing layers and capacity. Clock trunks, the clock nets that reach no register or macro,
# run on Metal5 and TopMetal1, the highest layers left to the block, to keep the insertion delay from
# the south edge short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# Metal2 and Metal3 carry the cells' pin access, so less of them is offered to global routing. These
# values leave no gcell edge short of tracks in the channel between the tone rows.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
