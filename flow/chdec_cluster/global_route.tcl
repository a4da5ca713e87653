set_thread_count 8
read_db build/flow/chdec_cluster/4_cts.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# GLOBAL ROUTE
# The top routes only in its strips, ends and channels, so it keeps lighter adjustments than the partition.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
# Should a few wires still cross a partition, the router goes on with them after 20 rounds, and the detailed
# route and sign-off show them; the incremental routes below go on likewise (GRT-0232 on the top built on
# partition run R's routed views, where two ld_wdata wires crossed core 2).
pin_access
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file build/flow/chdec_cluster/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# NEIGHBOUR WIRES
# The wires from one partition's nbe_ pins to the next one's nbw_ pins cross a channel without rows, so
# repair leaves them alone: a buffer would be legalised into a strip, and its wires would climb the channel
# to it. The partitions meet hold across them on their own.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_core*] -filter "name =~ nb*"]]

# REPAIR
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1500
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Hold is repaired after the tree and again on the routed database; with global-route parasitics each hold
# pass legalises the whole block again and takes too long.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
global_route -start_incremental
# Diodes for macro pins whose nets the repairs split
macro_diodes::insert_inputs macro_diode PLACED
macro_diodes::insert_loads macro_diode
join_regions
detailed_placement
macro_diodes::prune macro_diode
macro_diodes::report macro_diode
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/flow/chdec_cluster/5_global_route_repair_congestion.rpt

# ANTENNAS
# The feedthrough and neighbour wires, which repair left alone, may take diodes too.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
# The margin covers routed wires longer than their guides: with 10%, a top on partition run R still had 79
# nets over the ratio after detailed routing, and the 114 diodes for them left a route that had not
# converged after four more passes of 20 minutes.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_cluster/5_global_route.odb
