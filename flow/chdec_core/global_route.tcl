set_thread_count 4
read_db build/flow/chdec_core/4_cts.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL ROUTE
# Metal2 is kept lighter than the rest, since the detailed router slows most where it is crowded.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -allow_congestion -congestion_iterations 50 \
  -congestion_report_file build/flow/chdec_core/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance keep the margin of the earlier stages for the routed wires.
# The port buffers crowd the pin window between the a priori memories, where the first pass leaves a
# few hundred overflows, so the incremental passes also go on with congestion and leave the rest to the
# detailed router; without that, each of them strips the clock nets' wide rules one at a time.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
global_route -start_incremental
# The bands under the a priori memories are full after the tree's hold repair; on run L nine tie cells in
# the south-west corner found no site within the default reach (DPL-0036).
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Hold is repaired after the tree and again on the routed database; with global-route parasitics each hold
# pass legalises the whole block again and takes too long.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
global_route -start_incremental
# Diodes for macro pins whose nets the repairs split
macro_diodes::insert_inputs macro_diode PLACED
macro_diodes::insert_loads macro_diode
detailed_placement -max_displacement {2000 200}
macro_diodes::prune macro_diode
macro_diodes::report macro_diode
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/flow/chdec_core/5_global_route_repair_congestion.rpt

# ANTENNAS
# Diodes go in here, while the rows still have room; on run J they went in only after detailed routing, took
# two hours for 283 diodes and then found no room (DPL-0036). The margin covers the routed wires coming out
# longer than the guides. With congestion allowed, the repair neither strips the clock nets' wide rules nor
# marks the guides congested.
# The repair legalises its diodes within the default reach, and on run L a tie cell in the full band under
# the even a priori memory found no site (DPL-0036). The cells are then legalised with a longer reach, and
# the nets whose cells moved are routed again.
if {[catch {repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion} message]} {
  puts "repair_antennas stopped: $message"
  global_route -start_incremental
  detailed_placement -max_displacement {2000 200}
  global_route -end_incremental -allow_congestion
}
check_antennas
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_core/5_global_route.odb
