read_db build/flow/chdec_core/3_place.odb

# FAULTS
# FM1 turned to R0 and abutted on FM0, one neighbour pin moved to the north edge and VSS's TopMetal1 edge pins
# taken away; the floorplan check must fail on this copy.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_fm0_ram/* [$inst getName]]} {
    set fm0_top [[$inst getBBox] yMax]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_fm1_ram/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [lindex [$inst getLocation] 0] $fm0_top
    $inst setPlacementStatus FIRM
  }
}
set north [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name {nbe_alpha[0]} -layer Metal2 -location [list 100.0 $north] -pin_size {0.2 0.4} -force_to_die_boundary
foreach bpin [[$block findBTerm VSS] getBPins] {
  if {[[[lindex [$bpin getBoxes] 0] getTechLayer] getName] eq "TopMetal1"} {
    odb::dbBPin_destroy $bpin
  }
}
write_db build/flow/chdec_core/bad_floorplan.odb
