read_db build/flow/chdec_core/3_place.odb

# FAULTS
# FM1 turned to R0 and one neighbour pin moved to the north edge; the floorplan check must fail on this copy.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_fm1_ram/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
set north [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name {nbe_alpha[0]} -layer Metal2 -location [list 100.0 $north] -pin_size {0.2 0.4} -force_to_die_boundary
write_db build/flow/chdec_core/bad_floorplan.odb
