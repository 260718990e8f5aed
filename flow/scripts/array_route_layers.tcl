# LAYER ADJUSTMENTS
# Light, because the top's cells fill its rows thinly while every wire between the strips squeezes through the side
# strips, the south strip and the channel between the tile rows. With 0.5, 0.2, 0.15 and 0.1 the placed top-13
# routed with 173 congested gcells after ten rounds, but after the tree and 1,604 hold buffers the same trial left
# 3,144 in the west strip (clock nets without their non-default rule), 29 with 0.3, 0.15, 0.1 and 0.05, and none with
# these. The flow's own route at 0.3 still had 809 after fifteen rounds, at the pins of tiles 2 and 3, where the
# antenna diodes stand.
# The release build's placement then left 26 gcells over by one track after sixty rounds: 24 horizontal ones at the
# west mouth of the channel between the tile rows (28 to 31 tracks, of which 0.1 of Metal3 and 0.05 of Metal5 were
# held back), half of them one scan input's detour through tile 0's corner, and two vertical ones in the west strip
# at y = 1,073 um. Overflow stopped the flow's later incremental routes and its antenna jumpers (GRT-0116, EST-0005).
# Metal3 to Metal5 give all their tracks to the global router, three more a gcell across and one more upright; Metal2
# keeps 0.2 for the cells' pin access. The top's routing uses 33% of its tracks, so the detailed router keeps room
# outside the mouths.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0
