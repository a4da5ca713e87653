set_thread_count 8
read_db build/flow/chdec_cluster/3_place.odb
source flow/libraries.tcl
source flow/regions.tcl
read_sdc constraints/chdec_cluster.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks and the trunk
# is buffered every 100 um. Each group of registers in a strip and the partitions' clock pins get a tree of
# their own below the trunk.
repair_clock_inverters
source flow/chdec_cluster/clock_trunk.tcl
# The test clock gets a tree of its own: left out of the list, its 97 sinks hung on the port's net.
lappend tree_nets tck
set cts_options {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
  -repair_clock_nets -dont_use_dummy_load}
clock_tree_synthesis -clk_nets $tree_nets {*}$cts_options

# CLOCK FANOUT SPLIT
# tck's sinks lie close together, so the builder left its upper levels unbuffered and its root drove 16
# buffers on run I. A tree buffer with more than eight loads drives, instead, one buffer of its own kind per
# eight loads, each at the middle of the loads that it takes over, which are grouped west to east.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    if {[llength $loads] <= 8} continue
    if {[llength [$net getBTerms]] || [llength $loads] > 64} {
      error "clock fanout split: [$net getName] has [llength $loads] loads"
    }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$inst getName]_split_$group"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set x 0
      set y 0
      foreach member $members {
        set iterm [lindex $member 1]
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    puts "clock fanout split: [$net getName] from [llength $loads] loads to $groups buffers"
  }
}
split_clock_fanout
global_connect
join_regions
detailed_placement

# TRUNK REPEATERS
# The trunk's long wires get their repeaters before the balance: on run Y the later repair put four on the
# 3.8 mm wire to the TAP region's group, which then came 0.78 ns early against the port registers' mean.
# Signal nets are repaired here too, as below.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1500
join_regions
detailed_placement

# CLOCK GROUP BALANCE
set_propagated_clock [all_clocks]
balance_groups [view_insertion build/flow/chdec_core/chdec_core_slow.lib]

# PORT BUDGETS
# The SDC is read again on the built tree, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# NEIGHBOUR WIRES
# The wires from one partition's nbe_ pins to the next one's nbw_ pins cross a channel without rows, so
# repair leaves them alone: a buffer would be legalised into a strip, and its wires would climb the channel
# to it. The partitions meet hold across them on their own.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_core*] -filter "name =~ nb*"]]

# REPAIR
# Setup first, then hold at both corners. The hold margin covers what global routing adds to the clock
# wires. Slew and capacitance keep the placement's margin.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1500
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap

# FEEDTHROUGHS
# Repair after the tree leaves new wires between the strips, most of them behind repeaters that it put in
# the north strip, and they are cut at the channels too.
source flow/chdec_cluster/feedthrough.tcl
join_regions
detailed_placement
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
write_db build/flow/chdec_cluster/4_cts.odb
