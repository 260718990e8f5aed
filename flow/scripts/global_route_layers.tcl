# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so it keeps the most room. These values are set here and not in FASTROUTE_TCL,
# because the placer reads that file's setting as well.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
