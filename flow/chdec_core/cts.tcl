set_thread_count 4
read_db build/flow/chdec_core/3_place.odb
source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks and the trunk
# is buffered every 100 um. The SRAMs' clock pins join the register tree.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -dont_use_dummy_load
detailed_placement

# SRAM DETOURS AND BALANCE
# The balance times the tree with propagated clocks, before the port budgets are set.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
source flow/chdec_core/clock_detours.tcl
for {set pass 0} {$pass < 3} {incr pass} {
  if {[split_sram_detours sg13g2_buf_16 50] == 0} break
}
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement
balance_clock_tree [[[ord::get_db_block] findBTerm clk] getNet] 0.98 0.1 sg13g2_buf_8
detailed_placement -max_displacement {2000 200}

# PORT BUDGETS
# The SDC is read again on the balanced tree, so that port delays count from the registers' mean clock
# arrival. Read before the balance on run T5, it kept a reference register at 3.25 ns while the port
# registers clocked at up to 4.27 ns: the routed block missed hold by 0.51 ns at the port registers, the
# ECO put in 629 hold buffers, and its detailed route did not converge under the odd a priori memory.
set ::clock_tree_built 1
read_sdc constraints/chdec_core.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup first, then hold at both corners. The hold margin covers what global routing adds to the clock
# wires; the routed database gets its own hold repair. Slew and capacitance keep a margin for the routed
# wires, which on run R came out long enough round the forward metric memories to break both at sign-off.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
# Hold buffers crowd the bands under the a priori memories, and on run L two cells there found no
# site within the default reach (DPL-0036); they may go as far as the pin window.
detailed_placement -max_displacement {2000 200}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_core/4_cts.odb
