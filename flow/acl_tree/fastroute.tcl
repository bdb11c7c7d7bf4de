# acl_tree global routing resources

# Leave 12% of each layer to the detailed router, not the platform's 25%.
# The memories block M2 to M4 over most of the block, so horizontal nets
# have only the north band and the channels. With 25%, and again with 18%
# once the spare flops' clock relays were in, the repair on the global
# routes ended in GRT-0232, and the router's detours around the channel
# mouths put 400 ps on the leaf address nets.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.12
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair hold on the global routes to the flow's margin at flat timing
# (6 ps), not the 15 ps of the clock tree stage. The stock stage legalises
# the whole block after every hold buffer, and at 15 ps it had 504
# endpoints to work through.
set ::env(HOLD_SLACK_MARGIN) 6
