# Global-route resources of the top. The flow's adjustment of 0.25 stopped
# the router in its rip-up rounds on GRT-0228 at a tile's spine edge (run
# R16); 0.15 routed the tree's database of run R18 without overflow in eight
# rounds. The clock keeps to M4 and up, as the platform has it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
