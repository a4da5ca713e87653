set_thread_count 4
read_db build/flow/chdec_cluster/5_eco.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc

# SUPPLIES
global_connect

# CHECKS
check_placement -verbose
check_antennas
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"

# REPORTS
report_design_area

# OUTPUTS
write_db build/flow/chdec_cluster/6_final.odb
write_def build/flow/chdec_cluster/6_final.def
write_verilog build/flow/chdec_cluster/6_final.v
