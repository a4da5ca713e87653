# CHANNEL WIRES
# The neighbour wires and the feedthroughs' channel wires cross channels without rows, so the ECO leaves
# them alone as global routing does: a buffer on one would be legalised into a strip.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_core*] -filter "name =~ nb*"]]
set_dont_touch [get_nets feed_*_channel]
