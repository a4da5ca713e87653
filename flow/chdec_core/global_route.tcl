set_thread_count 4
read_db build/flow/chdec_core/3_place.odb
source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc

# GLOBAL ROUTE
# Metal2 is kept light, since the detailed router slows most where it is crowded.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file build/flow/chdec_core/4_global_route_congestion.rpt \
  -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db build/flow/chdec_core/4_global_route.odb
