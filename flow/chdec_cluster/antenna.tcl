set_thread_count 8
read_db build/flow/chdec_cluster/5_droute.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc

# ANTENNAS
# Diodes go in where the routed wires break the ratio, and their nets are routed again, at most three times
# (62 nets were left on run H, which had no round). The fill leaves room for them first. This stage stands
# apart from the detailed route so that a round that does not converge restarts from the routed database
# (top run Z3 stalled here after a 30 minute route).
remove_fillers
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route -droute_end_iter 30 -output_drc build/flow/chdec_cluster/5_route_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

# REPORTS
report_design_area
write_db build/flow/chdec_cluster/5_route.odb
