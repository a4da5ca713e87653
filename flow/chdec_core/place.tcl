set_thread_count 8
read_db build/flow/chdec_core/2_pdn.odb
source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# Timing-driven against both corners, with the sign-off derates and uncertainty already in the SDC.
# CHANNEL BLOCKAGES
# Below the a priori memories only the band next to their pin rows takes cells, where the wrappers' and
# collars' registers sit. Logic placed lower down reaches the units north of the memories over them, where
# only Metal5 is free, and the horizontal wires to the window need the rest of the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ap_*_ram/* [$inst getName]]} {
    set box [$inst getBBox]
    set band_bottom [expr {[$box yMin] - round(19 * $dbu)}]
    odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] $band_bottom
  }
}

# COLUMN BLOCKAGE
# Every wire between the pin window and the band passes the 205 um column between the forward metric
# memories. Filled with cells, it was full in the global route, and wires were left across the memories. A
# soft blockage keeps the placer out of it, so that its Metal2 carries wires rather than pin access.
set halo [expr {5 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fm*_ram/* [$inst getName]]} {
    set fm([lindex [split [$inst getName] /] 0]) [$inst getBBox]
  }
}
set column [odb::dbBlockage_create $block [$fm(u_fm0_ram) xMax] [expr {[$fm(u_fm0_ram) yMin] - $halo}] \
  [$fm(u_fm1_ram) xMin] [expr {[$fm(u_fm0_ram) yMax] + $halo}]]
$column setSoft
set box [$column getBBox]
puts [format "column blockage %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
  [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

global_placement -timing_driven -routability_driven -density 0.60
write_db build/flow/chdec_core/3_1_global_place.odb

# SCAN CHAINS
source flow/scan_chains.tcl

# PORT BUFFERS
buffer_ports

# TIE CELLS
source flow/ties.tcl

# REPAIR
# Slew and capacitance keep a margin for the routed wires, which on run R came out long enough round the
# forward metric memories to break both at sign-off.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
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
write_db build/flow/chdec_core/3_place.odb
