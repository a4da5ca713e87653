set_thread_count 4
read_db build/flow/chdec_core/2_pdn.odb
source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# Timing-driven against both corners, with the sign-off derates and uncertainty already in the SDC.
global_placement -timing_driven -routability_driven -density 0.60
write_db build/flow/chdec_core/3_1_global_place.odb

# SCAN CHAINS
source flow/scan_chains.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

# FENCE MEMBERS
# Repair buffers join no group. Each one that repair left inside a pin-row fence, in the keep-out above it,
# or over the lower half of its SRAM joins that fence's group before legalisation: outside the group the
# nearest legal row lies beyond the SRAM, too far for the legaliser.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set joined 0
  foreach box [$region getBoundaries] {
    set reach [$box yMax]
    foreach macro [$block getInsts] {
      set footprint [$macro getBBox]
      if {[[$macro getMaster] isBlock] && [$footprint xMin] <= [$box xMin] && [$footprint xMax] >= [$box xMax]
          && [$footprint yMin] >= [$box yMax]} {
        set reach [expr {([$footprint yMin] + [$footprint yMax]) / 2}]
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < $reach} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "[$group getName] takes $joined repair cells"
}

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
