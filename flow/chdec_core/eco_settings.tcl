# LAYER ADJUSTMENTS
# As at global route, for the incremental routes.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SETUP MARGIN
set setup_margin 0.3
