set_thread_count 4
read_db build/flow/chdec_core/2_floorplan.odb
source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its muxed-D twin here, ahead of the grid: scan_replace crashes on IHP once the grid exists.
scan_replace

# SCAN ENABLE
# The enable is joined now so that placement buffers it; chains are stitched by location after global placement.
set scan_en [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $enable connect $scan_en
    incr flops
  }
}
puts "scan flops $flops"

write_db build/flow/chdec_core/2_scan.odb
