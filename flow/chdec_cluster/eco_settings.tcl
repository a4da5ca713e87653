# CHANNEL WIRES
# The neighbour wires and the feedthroughs' channel wires cross channels without rows, so the ECO leaves
# them alone as global routing does: a buffer on one would be legalised into a strip.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_core*] -filter "name =~ nb*"]]
set_dont_touch [get_nets feed_*_channel]

# LAYER ADJUSTMENTS
# As at global route, for the incremental routes.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# WIRE ESTIMATE
# The resizer sizes and buffers each net by the estimate, not by the extracted wires. On the top's long strip
# nets the platform's 0.17 fF/um fell short of sign-off's extraction, 0.28 fF/um (run J: net13670, 741 fF
# on 2.66 mm of Steiner length, estimated at 461 fF), so 69 drivers stayed over their limit. At placement
# the same estimate made the reset tree miss by 5.9 ns, where run J's missed by 0.4, so it serves here only,
# and at the slow corner alone: at the fast one, where hold is judged, the platform's figure stays.
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 2.8E-04

# SETUP MARGIN
# On run I, sign-off found -0.41 ns where the flow's own extraction gave +0.14 ns on u_core0/ld_wdata[59], a
# path through two feedthroughs with about 2.5 pF of wire; every cell on it was a few per cent slower.
set setup_margin 0.6

# ANTENNA ROUNDS
# On top run W two rounds put in 94 and 12 diodes and left 6 nets over the ratio, ld_wdata wires into the
# load stages (up to 482 against 200).
set antenna_rounds 4
