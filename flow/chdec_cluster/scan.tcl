set_thread_count 8
read_db build/flow/chdec_cluster/2_floorplan.odb
source flow/libraries.tcl
read_sdc constraints/chdec_cluster.sdc
set block [ord::get_db_block]

# SCAN FLOPS
# As in the partition, the swap runs ahead of the grid.
scan_replace

# SCAN ENABLE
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

write_db build/flow/chdec_cluster/2_scan.odb
