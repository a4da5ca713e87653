set_thread_count 4
read_db build/flow/chdec_cluster/2_pdn.odb
source flow/libraries.tcl
read_sdc constraints/chdec_cluster.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# The strips hold few cells for their area, which the crossbars' wires set, so the density target keeps
# each unit together near its pins instead of spreading it over the strip.
global_placement -timing_driven -density 0.55
write_db build/flow/chdec_cluster/3_1_global_place.odb

# SCAN CHAINS
source flow/chdec_cluster/scan_chains.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_cluster/3_place.odb
