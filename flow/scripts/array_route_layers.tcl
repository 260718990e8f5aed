# LAYER ADJUSTMENTS
# Light, because the top's cells fill its rows thinly while every wire between the strips squeezes through the side
# strips, the south strip and the channel between the tile rows. With 0.5, 0.2, 0.15 and 0.1 the placed top-13
# routed with 173 congested gcells after ten rounds, but after the tree and 1,604 hold buffers the same trial left
# 3,144 in the west strip (clock nets without their non-default rule), 29 with 0.3, 0.15, 0.1 and 0.05, and none with
# these. The flow's own route at 0.3 still had 809 after fifteen rounds, at the pins of tiles 2 and 3, where the
# antenna diodes stand.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
