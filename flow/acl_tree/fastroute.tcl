# acl_tree global routing resources

# Leave 18% of each layer to the detailed router, not the platform's 25%.
# The memories block M2 to M4 over most of the block, so horizontal nets
# have only the north band and the channels. With 25% the repair after
# global routing ended in GRT-0232, and the router's detours around the
# channel mouths put 400 ps on the leaf address nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
