set_thread_count 8
read_db build/flow/chdec_cluster/5_global_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc

# FILL
# Fill cells go in before detailed routing, which leaves them clean. The kit's decap cells are not used.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# DETAILED ROUTE
detailed_route -droute_end_iter 30 \
  -output_drc build/flow/chdec_cluster/5_droute_drc.rpt -verbose 1
check_antennas

# REPORTS
report_design_area
write_db build/flow/chdec_cluster/5_droute.odb
