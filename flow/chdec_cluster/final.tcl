set_thread_count 8
read_db build/flow/chdec_cluster/5_close.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc

# SUPPLIES
global_connect

# PORT NAMES
# The scan stitching cuts scan_out from the tie cell that synthesis shared with other constant inputs, and
# that net keeps the port's name. The Verilog writer would join it to the port again, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]cut"
    puts "renamed net [$net getName] to $name"
    $net rename $name
  }
}

# NET NAMES
# A net that bears an instance's name, as the split ties and the feedthrough buffers' nets do, is renamed,
# since Verilog readers take the two for one identifier.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "renamed net [$net getName] to [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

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
