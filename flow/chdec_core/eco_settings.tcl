# LAYER ADJUSTMENTS
# As at global route, for the incremental routes. Without them the incremental route put guides for
# apm_odd_ nets over the odd a priori memory's supply pins on run T5, where the detailed router left 36 to
# 69 shorts after 40 passes. With them, on run T3, where global route had kept 58 overflows, it took the
# ECO's new nets round congestion (GRT-0704): a 243 um net to a hold buffer came out 3.9 mm long.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SETUP MARGIN
set setup_margin 0.3

# SHIFT BYPASS REMOVAL MARGIN
# On run T3's final database the flow read +0.11 ns at u_vit/u_select_step/step[1] and sign-off's shift mode
# -0.045 ns. Shift has 15.8 ns of recovery to spare.
set bypass_removal_margin 0.3
