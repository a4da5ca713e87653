set_thread_count [dict get {chdec_core 4 chdec_cluster 8} $::env(LEVEL)]
set level $::env(LEVEL)
read_db build/flow/$level/5_route.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source flow/$level/eco_settings.tcl
# The resizer sizes each new net here as if it had no wire (EST-0027), and put a sg13g2_buf_1 on 755 fF on
# the top's first trial, so new buffers start at sg13g2_buf_8.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set block [ord::get_db_block]

# PARASITICS
# The repair works on the routed wires extracted with the flow's own rules. Global-route parasitics fail at
# both levels: global routing does nothing on the top's routed database, and the resizer then stops on its
# estimate (EST-0104); on partition run K, hold repair on them legalised the whole block in every pass and
# touched 10,114 nets.
read_corner_spefs build/flow/$level/5_route.spef
# The ports' reference register is the one nearest the mean clock arrival when the constraints are read,
# so they are read again on the extracted wires, and the wires once more after their loads. Read before
# the wires on run T6, the reference clocked at 3.21 ns against the port registers' 4.38 ns, and hold
# repair put 657 buffers on port paths that met hold once the reference was taken on the wires.
read_sdc constraints/$level.sdc
read_corner_spefs build/flow/$level/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# CONNECTIONS BEFORE
# Each net is described by its pins and their cells' places, so that a net touched by the repair is found.
proc connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [connections]

# REPAIR
# On the first routed partition, sign-off's parasitics gave 10% more capacitance than the flow's on the
# slowest path (0.249 pF against 0.225 pF on its first net), which made it 0.75 ns slower. Slew and
# capacitance get 20% margin here, and setup the level's margin.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# RESET SYNCHRONISER REMOVAL
# Hold repair leaves the removal check at the reset synchroniser's clear pins alone (RSZ-0064, -0.72 ns on
# partition run T): rst_n comes with the port registers' mean clock, and the synchroniser's clock comes
# later. Delay cells on rst_n before the two clear pins take it up, with the hold margin.
set clear_pins [get_pins -quiet -of_objects [get_cells -quiet u_rst_sync/*] -filter "name == RESET_B"]
# The synchroniser's bypass takes rst_n on the same net as the clear pins.
set bypass_pins {}
if {[llength $clear_pins]} {
  set bypass_pins [get_pins -quiet -of_objects [get_nets -of_objects [lindex $clear_pins 0]] \
    -filter "direction == input && name != RESET_B"]
}
set delay_cells 0
while {[llength $clear_pins] && $delay_cells < 6 && [get_property [lindex $clear_pins 0] slack_min] < 0.1} {
  set net [get_nets -of_objects [lindex $clear_pins 0]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $clear_pins \
    -buffer_name rst_sync_delay_$delay_cells -net_name rst_sync_delay_net_$delay_cells
  incr delay_cells
}
puts "reset synchroniser delay cells: $delay_cells"

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# New nets have no parasitics here (EST-0027), so a hold buffer reads faster than it routes; on run K one went
# on a path with no setup to spare. Hold repair leaves every path 0.1 ns of setup.
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -skip_pin_swap

# SHIFT BYPASS REMOVAL
# In shift, rst_n reaches every flop through the synchroniser's bypass, and hold repair leaves removal alone
# (run T3: -0.045 ns at u_vit/u_select_step/step[1] at the fast corner). Delay cells on rst_n before the
# bypass take it up, with the hold margin. They come after setup repair, since the flow's mode times the
# bypass at the functional period, where shift has 40 ns.
proc bypass_removal_slack {pins} {
  set paths [find_timing_paths -from [get_ports rst_n] -through $pins -path_delay min]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set bypass_cells 0
if {[info exists bypass_removal_margin] && [llength $bypass_pins]} {
  while {$bypass_cells < 6} {
    set slack [bypass_removal_slack $bypass_pins]
    puts "bypass removal slack: $slack"
    if {$slack eq "" || $slack >= $bypass_removal_margin} break
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [lindex $bypass_pins 0]] \
      -load_pins $bypass_pins -buffer_name rst_bypass_delay_$bypass_cells -net_name rst_bypass_delay_net_$bypass_cells
    incr bypass_cells
  }
}
puts "bypass delay cells: $bypass_cells"

# LEGALISATION
# Only new and resized cells move: on partition run J, a free legalisation moved 48,707 cells by up to
# 262 um and touched 10,799 nets for a few hundred new buffers.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Diodes for macro pins whose nets the edits split
macro_diodes::insert_inputs macro_diode PLACED
macro_diodes::insert_loads macro_diode
# New cells first stay within 100 um of where the repair put them: on run T3 a hold buffer went 347 um away
# with its wires. Where the rows there are full (DPL-0036), the longer reach follows.
join_regions
if {[catch {detailed_placement -max_displacement {200 25}} message]} {
  puts "legalisation within 100 um stopped: $message"
  detailed_placement -max_displacement {2000 200}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# On partition run M the legaliser left a new delay cell over a locked cell (DPL-0033). A second pass with
# every cell free mends such an overlap; the cells it moves have their nets routed again below.
if {[catch {check_placement -verbose} message]} {
  puts "check_placement after the locked legalisation: $message"
  detailed_placement -max_displacement {2000 200}
  check_placement -verbose
}
macro_diodes::prune macro_diode
macro_diodes::report macro_diode

# TOUCHED NETS
# Wires of every net whose pins changed are removed, so that the router draws them afresh.
set after [connections]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO touched nets: $touched"
# The pin window between the a priori memories keeps the global route's overflow, so this pass goes on
# with congestion as that stage does (GRT-0232 on partition run J).
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
detailed_route -droute_end_iter 40 \
  -output_drc build/flow/$level/5_eco_drc.rpt -verbose 1

# ANTENNAS
# Kept wires may take diodes too (ODB-0373 on the top's first ECO).
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
# Diodes go in where the routed wires break the ratio, and their nets are routed again, at most
# antenna_rounds times (the level's settings; twice unless they say otherwise). Most
# diodes go in at global route, so these rounds see only the few nets whose routed wires came out longer.
# The repair's own incremental route goes on with congestion too: without that it marks the guides
# congested, and the detailed router then refuses them (DRT-0352 on partition run J).
# The repair legalises its diodes within the default reach, which a full band under an a priori memory can
# refuse (DPL-0036 at partition run L's global route). The cells are then legalised with a longer reach, and
# the wires of every net on a cell that moved go, so that the router draws them afresh.
proc antenna_round {} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  if {![catch {repair_antennas -allow_congestion} found]} {
    return $found
  }
  puts "repair_antennas stopped: $found"
  global_route -start_incremental
  join_regions
  detailed_placement -max_displacement {2000 200}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "cells new or moved after the antenna repair: $moved"
  global_route -end_incremental -allow_congestion
  return 1
}
if {![info exists antenna_rounds]} {
  set antenna_rounds 2
}
for {set round 0} {$round < $antenna_rounds && [antenna_round]} {incr round} {
  detailed_route -droute_end_iter 40 -output_drc build/flow/$level/5_eco_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
write_db build/flow/$level/5_eco.odb

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef build/flow/$level/5_eco.spef
read_corner_spefs build/flow/$level/5_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
report_design_area
