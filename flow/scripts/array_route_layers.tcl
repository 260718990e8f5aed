# LAYER ADJUSTMENTS
# Lighter than the tile's, because every wire between the strips squeezes through the south strip and the channel
# between the tile rows. With the tile's 0.65, 0.5 and 0.15 the placed top still overflowed by 12,360 after twenty
# iterations. After the tree, 0.3 on Metal3 left 131 overflows in the south strip that thirty iterations did not
# clear, and the overflow is all horizontal, so Metal3 takes 0.2. The top's rows are only 16% used, so detailed
# routing keeps room for pin access.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
