set_thread_count 4
read_db build/flow/chdec_cluster/2_pdn.odb
source flow/libraries.tcl
read_sdc constraints/chdec_cluster.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# The strips hold few cells for their area, which the crossbars' wires set, so the density target keeps
# each unit together near its pins instead of spreading it over the strip.
global_placement -timing_driven -density 0.55

# STRIP SPLIT
# The placer does not see that the partitions block every layer, and it splits the sequencer and the
# termination unit between the strips. Every cell that the first pass put in the north strip is held there,
# save those of the units that belong south, the north strip is emptied of rows, and the rest is placed
# again, so that only the handshakes between the loader and the other units cross. The loader's cells that
# landed south stay south.
set block [ord::get_db_block]
set core_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set core_top [expr {max($core_top, [[$inst getBBox] yMax])}]
  }
}
set held {}
set south_units {u_seq u_qpp u_xbar_even u_xbar_odd u_stop u_term u_output u_test u_rst_sync}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lindex [$inst getLocation] 1] < $core_top} continue
  if {[lindex [split [$inst getName] /] 0] in $south_units} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
# The north rows are taken away for the second pass and then made again as they were, since a blockage
# would also shrink the TAP region in the placer's sums.
set north_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $core_top} {
    lappend north_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
global_placement -timing_driven -density 0.55
foreach row $north_rows {
  odb::dbRow_create $block {*}$row
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db build/flow/chdec_cluster/3_1_global_place.odb

# SCAN CHAINS
source flow/chdec_cluster/scan_chains.tcl

source flow/ties.tcl

# PORT BUFFERS
# Each output port gets a buffer of its own, after the chains have taken their scan_out ports, so that no
# port meets a register or a partition pin directly.
buffer_ports -outputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

source flow/chdec_cluster/feedthrough.tcl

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
