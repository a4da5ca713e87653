set_thread_count [dict get {chdec_core 4 chdec_cluster 8} $::env(LEVEL)]
set level $::env(LEVEL)
read_db build/flow/$level/5_eco.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
# The ECO's layer adjustments keep the incremental route's guides off the SRAMs' supply pins.
source flow/$level/eco_settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET NAMES
# A net named as an instance makes the SPEF reader take the net's nodes for the instance's pins (STA-1652),
# and the net then reads without its wires: the placement's split tie nets shared their tie cells' names,
# and the flow saw no slew on them, where sign-off saw 1.378 ns at u_fm0_ram's A_BM[0] on run T6. Such a
# net takes a suffix, and the wires are extracted again.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
# Extraction drops the router's patches from the database in memory (DRT-1010 on the first trial), so it
# runs in a session of its own on a copy.
write_db build/flow/$level/5_fix_names.odb
set ::env(SPEF_STAGE) 5_fix_names
exec openroad -no_init -exit flow/spef.tcl >& build/flow/$level/5_fix_spef.log
read_corner_spefs build/flow/$level/5_fix_names.spef
read_sdc constraints/$level.sdc
read_corner_spefs build/flow/$level/5_fix_names.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# ELECTRICAL REPAIR ON THE ROUTED WIRES
# The ECO's repair sizes new nets without wires, and its hold repair and legalisation come after it, so a
# few pins leave the ECO over their slew or capacitance limit on the extracted wires: on partition run T6,
# SRAM inputs 300 to 400 um from a delay cell or a small buffer, a tie cell's eight SRAM pins 790 um apart,
# and an o21ai_1 on a long net. Each such net gets one cell here, where it cures the cause, and only the
# touched nets are routed again.
# Clock pins are held to sign-off's 150 ps at typical; on run T7 the slow slews at the registers ran 1.25
# times the typical ones (0.192 ns against 154 ps at u_fm1_collar/ram_a_re), so the slow limit here is
# 0.17 ns. A partition's clock pin is not held to it: sign-off's
# clock-pin slew covers registers and SRAMs, and the partition's views take the pin's slew; a repeater on
# the partitions' clock wires would also move them against the top's balanced groups.
set clock_slew_limit 0.17
set buffer_master sg13g2_buf_8

# The timer's pin and net of a database object, by name.
proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_net {net} {
  get_nets [string map {\\ {}} [$net getName]]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {location} {
  lmap value $location {expr {$value / double($::dbu)}}
}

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

set new_cells 0
proc new_buffer {master net loads location} {
  set name electrical_[incr ::new_cells]
  insert_buffer -buffer_cell $master -net $net -load_pins $loads -location [microns $location] \
    -buffer_name $name -net_name ${name}_net
  return $name
}

# CONNECTIONS BEFORE
proc connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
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

# CLOCK NETS
# A tree net with a register or SRAM clock pin over the clock limit gets a repeater of its driver's size midway between the driver
# and its loads' centre, which halves the wire that each of the two drives.
set clock_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $pin
    set load_master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$load_master getName]] && [$load_master getName] ne "chdec_core"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || $worst <= $clock_slew_limit} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_16
  }
  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  set location [list [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]]
  set name [new_buffer $master [sta_net $net] $loads $location]
  puts [format "clock repeater %s (%s) on %s, worst load slew %.3f ns, %d loads" $name $master [$net getName] \
    $worst [llength $loads]]
  incr clock_repeaters
}
puts "clock repeaters: $clock_repeaters"

# SIGNAL NETS
# Each net over a limit gets one cure:
# - a tie net: its loads further than the reach from the tie cell get tie cells of their own, each beside
#   the furthest load left and taking the loads within reach of it;
# - a driver of several loads over its capacitance limit: a buffer at the centre of the further half of its
#   loads takes them (on run T6 hold repair had made a fan-out buffer a delay cell);
# - another driver over its limit: a buffer beside the driver takes every load;
# - otherwise a load over its limit, at the end of a long wire: a buffer beside the load takes the loads
#   within reach of it.
# The load reach takes both ports' pins of a two-port SRAM, 40 um apart. A tie cell feeds SRAM pins that
# allow 0.38 ns at the fast corner, and on run T6 eight of them over 80 um took 0.42 ns.
set load_reach 50
set tie_reach 30
set cures [dict create]
foreach entry [violations] {
  lassign $entry kind name value limit
  set pin [get_pins $name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set side [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
  # A diode over the limit shows a slow net, and a buffer for the diode alone would cure nothing.
  if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set side driver
  }
  if {![dict exists $cures $net_name] || ($side eq "driver" && [lindex [dict get $cures $net_name] 0] eq "load")} {
    dict set cures $net_name [list $side $kind $name $value $limit]
  }
}
puts "nets with a pin over its slew or capacitance limit: [dict size $cures]"
set tie_cells 0
set driver_buffers 0
set load_buffers 0
dict for {net_name cure} $cures {
  lassign $cure side kind name value limit
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
    puts "left alone: $kind at $name on [$db_net getSigType] net $net_name"
    continue
  }
  set pin [get_pins $name]
  if {$side eq "driver"} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set pin $driver
    } else {
      set side load
    }
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set anchor [pin_location $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set db_driver [sta::sta_to_db_pin $driver]
    set home [pin_location $driver]
    set left [lmap load $loads {list [distance [pin_location $load] $home] $load}]
    set left [lsort -integer -decreasing -index 0 $left]
    while {[llength $left] && [lindex $left 0 0] > $tie_reach * $dbu} {
      set anchor [pin_location [lindex $left 0 1]]
      set tie_name electrical_tie_[incr tie_cells]
      set tie [odb::dbInst_create $block [[$db_driver getInst] getMaster] $tie_name]
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm [[$db_driver getMTerm] getName]] connect $tie_net
      set kept {}
      set moved 0
      foreach entry $left {
        set load [lindex $entry 1]
        if {[distance [pin_location $load] $anchor] <= $tie_reach * $dbu} {
          set iterm [sta::sta_to_db_pin $load]
          $iterm disconnect
          $iterm connect $tie_net
          incr moved
        } else {
          lappend kept $entry
        }
      }
      set left $kept
      $tie setLocation {*}$anchor
      $tie setPlacementStatus PLACED
      puts "tie cell $tie_name for $moved of [llength $loads] loads of $net_name ($kind $value at $name, limit $limit)"
    }
  } elseif {$side eq "driver" && $kind eq "capacitance" && [llength $loads] > 1} {
    set by_distance [lsort -integer -index 0 [lmap load $loads {list [distance [pin_location $load] $anchor] $load}]]
    set taken [lmap entry [lrange $by_distance [expr {[llength $by_distance] / 2}] end] {lindex $entry 1}]
    set sum_x 0
    set sum_y 0
    foreach load $taken {
      lassign [pin_location $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $taken]}] [expr {$sum_y / [llength $taken]}]]
    set buffer [new_buffer $buffer_master $net $taken $location]
    puts "split buffer $buffer for [llength $taken] of [llength $loads] loads of $net_name at $name ($kind $value, limit $limit)"
    incr driver_buffers
  } elseif {$side eq "driver"} {
    set buffer [new_buffer $buffer_master $net $loads $anchor]
    puts "driver buffer $buffer for [llength $loads] loads of $net_name at $name ($kind $value, limit $limit)"
    incr driver_buffers
  } else {
    set taken [lmap load $loads {
      if {[distance [pin_location $load] $anchor] > $load_reach * $dbu} continue
      set load
    }]
    set buffer [new_buffer $buffer_master $net $taken $anchor]
    puts "load buffer $buffer for [llength $taken] loads of $net_name at $name ($kind $value, limit $limit)"
    incr load_buffers
  }
}
puts "tie cells: $tie_cells, driver buffers: $driver_buffers, load buffers: $load_buffers"

# LEGALISATION
# Only the new cells move, within 100 um, as in the ECO.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Diodes for macro pins whose nets the edits split
macro_diodes::insert_inputs macro_diode PLACED
macro_diodes::insert_loads macro_diode
join_regions
# The placement keeps the channels under the a priori memories free of cells, save the five rows next to
# their pins, and those rows are full: on run T7 a new buffer went 304 um from its SRAM pin, and freeing
# the cells within 20 um of each new one made no room (969 cells freed, DPL-0036 again). The channels are
# for the routes to the window, and the few cells here on short nets leave them, so their placement
# blockages go. Where the rows are full (DPL-0036) all the same, the longer reach follows.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
if {[catch {detailed_placement -max_displacement {200 25}} message]} {
  puts "legalisation within 100 um stopped: $message"
  detailed_placement -max_displacement {2000 200}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
macro_diodes::prune macro_diode
macro_diodes::report macro_diode

# TOUCHED NETS
# Wires of every net whose pins changed go, so that the router draws them afresh.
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
puts "touched nets: $touched"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE AND ANTENNAS
detailed_route -droute_end_iter 40 -output_drc build/flow/$level/5_fix_drc.rpt -verbose 1
# As in the ECO: where the repair cannot legalise its diodes (DPL-0036), the cells are legalised with a
# longer reach, and the wires of every net on a cell that moved go.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set found 1
if {[catch {repair_antennas -allow_congestion} found]} {
  puts "repair_antennas stopped: $found"
  global_route -start_incremental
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
  set found 1
}
if {$found} {
  detailed_route -droute_end_iter 40 -output_drc build/flow/$level/5_fix_drc.rpt -verbose 1
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
write_db build/flow/$level/5_fix.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef build/flow/$level/5_fix.spef
read_corner_spefs build/flow/$level/5_fix.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $clock_slew_limit} {
      incr over
    }
  }
}
puts "clock pins over $clock_slew_limit ns: $over"
report_design_area
