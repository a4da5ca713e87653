# LAYER ADJUSTMENTS
# None: the routed wires are real, and the adjustments only keep room for a fresh route. With global route's
# adjustments, run T3's incremental route took the ECO's new nets round congestion (GRT-0704): a 243 um net
# to a hold buffer came out 3.9 mm long at 854 fF, and setup fell to -6.33 ns at sign-off.
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# SETUP MARGIN
set setup_margin 0.3

# SHIFT BYPASS REMOVAL MARGIN
# On run T3's final database the flow read +0.11 ns at u_vit/u_select_step/step[1] and sign-off's shift mode
# -0.045 ns. Shift has 15.8 ns of recovery to spare.
set bypass_removal_margin 0.3
