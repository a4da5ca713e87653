set_thread_count 8
read_db build/flow/chdec_cluster/5_fix.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_sdc constraints/chdec_cluster.sdc
source flow/chdec_cluster/eco_settings.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOSING ECO
# The last misses of the routed top, each mended at its cause on the extracted wires of the electrical
# repair, with only the touched nets routed again. On run Z5 sign-off found:
# - port skew 0.593 ns: the clock group of the west end's test logic and chain-end registers came 0.6 ns
#   before the port registers' mean once routed, where the tree stage had balanced it within 0.1 ns on the
#   placement's estimate;
# - setup -0.290 ns at u_load_stage1/ld_wdata[63]: the ECO's design repair split the loader's net with a
#   delay cell (fanout17140, 1.84 ns), and the far load stage's long wire hung behind it;
# - slew 3.06 ns at two diodes on the tie net that feeds the partitions' end flags across the whole die;
# - 306 fF against 300 at u_term/beta[31], whose neighbour wire to u_core3 is kept unbuffered.
read_corner_spefs build/flow/chdec_cluster/5_fix.spef
read_sdc constraints/chdec_cluster.sdc
read_corner_spefs build/flow/chdec_cluster/5_fix.spef
report_worst_slack -max
report_worst_slack -min
report_tns

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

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

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# PORT REGISTERS
# Registers on a port path in the functional mode, as sign-off counts them for port skew.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set port_registers [dict create]
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in {clk tck}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Registers and partition pins below a net, through the tree's buffers.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Each clock group's port registers, below its driver. The partitions' clock pins are no registers: their
# views carry their own insertion delay, and sign-off counts flops alone.
set group_registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_(.*)_driver$} [$inst getName] -> group]} continue
  set pins {}
  foreach iterm [tree_sinks [[$inst findITerm X] getNet]] {
    set cell [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $port_registers $cell] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [sta_pin $iterm]
    }
  }
  if {[llength $pins]} {
    dict set group_registers $group [list $inst $pins]
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc port_arrivals {} {
  set all {}
  set means [dict create]
  dict for {group entry} $::group_registers {
    lassign $entry driver pins
    dict set means $group [mean_arrival $pins]
    lappend all {*}$pins
  }
  dict set means all [mean_arrival $all]
  return $means
}

# CLOCK GROUP BALANCE ON THE ROUTED WIRES
# A group whose port registers come more than 0.2 ns before the mean of all port registers at the slow
# corner gets repeaters after its driver, one at a time, until it is within 0.15 ns. They stand beside the
# driver, so that only the group's first net is routed again, not the trunk above it.
set clock_delays 0
set means [port_arrivals]
puts "port register arrivals before: $means"
dict for {group entry} $group_registers {
  lassign $entry driver pins
  set output [$driver findITerm X]
  for {set count 0} {$count < 8} {incr count} {
    set means [port_arrivals]
    set gap [expr {[dict get $means all] - [dict get $means $group]}]
    if {$count == 0 && $gap <= 0.2 || $count > 0 && $gap <= 0.15} break
    set name clk_${group}_delay_$count
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$output getNet] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    incr clock_delays
    puts [format "clock repeater %s after the driver of group %s, %.3f ns before the mean" $name $group $gap]
  }
}
puts "port register arrivals after: [port_arrivals]"
puts "clock group repeaters: $clock_delays"

# LOADS OFF DELAY CELLS
# A setup path through a delay cell that also serves other loads takes its own load to the delay cell's
# input, where that load's hold slack allows, so that the other loads keep their hold delay.
set moved_loads 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pins [lmap ref [get_property $path points] {get_property $ref pin}]
  for {set index 1} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_dlygate* [get_property $cell ref_name]] || [get_property $pin direction] ne "output"} continue
    set output_net [get_nets -of_objects $pin]
    set load [lindex $pins [expr {$index + 1}]]
    if {[llength [get_pins -of_objects $output_net -filter "direction == input"]] < 2} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {[get_property $load slack_min] < $delay + 0.2} {
      puts "kept on [get_full_name $cell]: [get_full_name $load] has hold slack [get_property $load slack_min]"
      continue
    }
    set iterm [sta::sta_to_db_pin $load]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets -of_objects $input]]
    incr moved_loads
    puts [format "load %s off delay cell %s (%.3f ns)" [get_full_name $load] [get_full_name $cell] $delay]
  }
}
puts "loads taken off delay cells: $moved_loads"

# ELECTRICAL
# Pins over their slew or capacitance limit at any corner, from the timer's own report.
proc violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)} $line -> name limit value slack]} {
      if {$kind eq ""} {
        error "violation line before its section: $line"
      }
      lappend found [list $kind [string map {\\ {}} $name] $value $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed violation line: $line"
    }
  }
  return $found
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each net over a limit gets one cure:
# - a tie net: its loads further than the reach from the tie cell get tie cells of their own, each beside
#   the furthest load left and taking the loads within reach of it; the net is kept from buffers, not from
#   tie cells, which stand beside their loads;
# - a kept net whose driver is over its capacitance limit: the driver takes the next drive strength.
set tie_reach 30
set tie_cells 0
set resized 0
set done {}
foreach entry [violations] {
  lassign $entry kind name value limit
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {$net_name in $done} continue
  lappend done $net_name
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set db_net [sta::sta_to_db_net $net]
  if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    $db_net setDoNotTouch 0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set db_driver [sta::sta_to_db_pin $driver]
    set home [pin_location $driver]
    set left [lsort -integer -decreasing -index 0 [lmap load $loads {list [distance [pin_location $load] $home] $load}]]
    while {[llength $left] && [lindex $left 0 0] > $tie_reach * $dbu} {
      set anchor [pin_location [lindex $left 0 1]]
      set tie_name close_tie_[incr tie_cells]
      set tie [odb::dbInst_create $block [[$db_driver getInst] getMaster] $tie_name]
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm [[$db_driver getMTerm] getName]] connect $tie_net
      set kept {}
      set moved 0
      foreach item $left {
        set load [lindex $item 1]
        if {[distance [pin_location $load] $anchor] <= $tie_reach * $dbu} {
          set iterm [sta::sta_to_db_pin $load]
          $iterm disconnect
          $iterm connect $tie_net
          incr moved
        } else {
          lappend kept $item
        }
      }
      set left $kept
      $tie setLocation {*}$anchor
      $tie setPlacementStatus PLACED
      puts "tie cell $tie_name for $moved of [llength $loads] loads of $net_name ($kind $value at $name, limit $limit)"
    }
  } elseif {$kind eq "capacitance" && [llength $driver] == 1 && [$db_net isDoNotTouch]} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
      error "no drive strength in $master"
    }
    set stronger ""
    foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells */${stem}*] {
      set number [string range [get_name $lib_cell] [string length $stem] end]
      if {![string is integer -strict $number] || $number <= $size} continue
      set number
    }]] {
      set stronger $stem$candidate
      break
    }
    if {$stronger eq ""} {
      error "no stronger cell than $master for $net_name"
    }
    replace_cell $cell $stronger
    incr resized
    puts "driver [get_full_name $cell] from $master to $stronger on kept net $net_name ($kind $value, limit $limit)"
  } else {
    puts "left to hold repair and the report: $kind $value at $name on $net_name"
  }
}
puts "tie cells: $tie_cells, drivers resized: $resized"

# HOLD
# The group repeaters take hold from the paths into the early group; the repair leaves each path 0.1 ns of
# setup, as in the ECO.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -skip_pin_swap
report_worst_slack -max
report_worst_slack -min

# LEGALISATION
# Only new and resized cells move, as in the ECO.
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
join_regions
if {[catch {detailed_placement -max_displacement {200 25}} message]} {
  puts "legalisation within 100 um stopped: $message"
  detailed_placement -max_displacement {2000 200}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "check_placement after the locked legalisation: $message"
  detailed_placement -max_displacement {2000 200}
  check_placement -verbose
}
macro_diodes::prune macro_diode
macro_diodes::report macro_diode

# TOUCHED NETS
set touched 0
dict for {name pins} [connections] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "closing ECO touched nets: $touched"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE AND ANTENNAS
detailed_route -droute_end_iter 40 -output_drc build/flow/chdec_cluster/5_close_drc.rpt -verbose 1
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
for {set round 0} {$round < 2} {incr round} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  if {[catch {repair_antennas -allow_congestion} found]} {
    puts "repair_antennas stopped: $found"
    global_route -start_incremental
    join_regions
    detailed_placement -max_displacement {2000 200}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -allow_congestion
    set found 1
  }
  if {!$found} break
  detailed_route -droute_end_iter 40 -output_drc build/flow/chdec_cluster/5_close_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
write_db build/flow/chdec_cluster/5_close.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef build/flow/chdec_cluster/5_close.spef
read_corner_spefs build/flow/chdec_cluster/5_close.spef
read_sdc constraints/chdec_cluster.sdc
read_corner_spefs build/flow/chdec_cluster/5_close.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
puts "port register arrivals: [port_arrivals]"
report_design_area
