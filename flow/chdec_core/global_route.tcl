set_thread_count 8
read_db build/flow/chdec_core/4_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK WIDE RULES
# The tree builder gives about 250 trunk nets wide rules. Where overflow is left after the congestion iterations,
# the router takes those rules off one net at a time and starts its iterations again (GRT-0273), which on
# release 1.1's first floorplans ran for over an hour. Without them the 50 iterations end at about 120
# overflows, which the incremental routes and the detailed router take up.
set wide_rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr wide_rules
  }
}
puts "clock nets without their wide rule: $wide_rules"

# GLOBAL ROUTE
# Metal2 is kept lighter than the rest, since the detailed router slows most where it is crowded.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -allow_congestion -congestion_iterations 50 \
  -congestion_report_file build/flow/chdec_core/5_global_route_congestion.rpt -verbose

# SRAM CROSSINGS
# The router leaves a few wires across an SRAM, where only Metal5 runs, east to west and under the grid's
# straps: the way round lies outside the net's own box, where it does not look. Those nets get a buffer at
# the SRAM's nearer end for each load beyond it and are routed again. In release 1.1's first detailed route
# such wires ended as 46 shorts to the grid over the forward metric memories. A tree wire gets the tree's
# detour buffer; the hold repair on the routed database takes up what it adds. An incremental route writes
# no congestion report, so each pass routes the whole block again.
source flow/chdec_core/sram_detours.tcl
set report build/flow/chdec_core/5_global_route_congestion.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  set crossing [sram_crossing_nets $report]
  puts "pass $pass: [llength $crossing] nets across an SRAM"
  if {![llength $crossing] || [split_sram_detours sg13g2_buf_4 20 $crossing sg13g2_buf_16] == 0} break
  detailed_placement -max_displacement {2000 200}
  set report build/flow/chdec_core/5_global_route_detour_$pass.rpt
  global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $report -verbose
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance keep the margin of the earlier stages for the routed wires.
# The port buffers crowd the pin window between the a priori memories, where the first pass leaves a
# few hundred overflows, so the incremental passes also go on with congestion and leave the rest to the
# detailed router; without that, each of them strips the clock nets' wide rules one at a time.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
global_route -start_incremental
# The bands under the a priori memories are full after the tree's hold repair; on run L nine tie cells in
# the south-west corner found no site within the default reach (DPL-0036).
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Hold is repaired after the tree and again on the routed database; with global-route parasitics each hold
# pass legalises the whole block again and takes too long. No buffer is taken out, since the detour buffers
# would go with them.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal
global_route -start_incremental
detailed_placement -max_displacement {2000 200}
global_route -end_incremental -allow_congestion \
  -congestion_report_file build/flow/chdec_core/5_global_route_repair_congestion.rpt

# ANTENNAS
# Diodes go in here, while the rows still have room; on run J they went in only after detailed routing, took
# two hours for 283 diodes and then found no room (DPL-0036). The margin covers the routed wires coming out
# longer than the guides. With congestion allowed, the repair neither strips the clock nets' wide rules nor
# marks the guides congested.
# The repair legalises its diodes within the default reach, and on run L a tie cell in the full band under
# the even a priori memory found no site (DPL-0036). The cells are then legalised with a longer reach, and
# the nets whose cells moved are routed again.
if {[catch {repair_antennas -iterations 3 -ratio_margin 30 -allow_congestion} message]} {
  puts "repair_antennas stopped: $message"
  global_route -start_incremental
  detailed_placement -max_displacement {2000 200}
  global_route -end_incremental -allow_congestion
}
check_antennas
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_core/5_global_route.odb
