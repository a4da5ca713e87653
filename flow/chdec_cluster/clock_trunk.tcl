# CLOCK TRUNK
# The partitions split the top's registers between the north and the south strip, and a tree built over the
# whole outline puts its branch points on them. A root buffer by the clk pin drives a driver for each group
# of registers and a small tree of our own for the partitions' clock pins, and the tree builder then builds
# each group's tree inside its strip. Buffers ahead of the drivers balance the groups afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

set core_bottom [[$block getDieArea] yMax]
set core_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chdec_core"} {
    set core_bottom [expr {min($core_bottom, [[$inst getBBox] yMin])}]
    set core_top [expr {max($core_top, [[$inst getBBox] yMax])}]
  }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The trunk's buffers stand back from the partitions, clear of the feedthrough buffers at the channel mouths.
set north_y [expr {$core_top + round(100 * $dbu)}]
set south_y [expr {$core_bottom - round(110 * $dbu)}]
set root [trunk_buffer clk_root $pin_x $north_y]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$root findITerm A] connect $root_net
[$root findITerm X] connect $trunk_net

proc trunk_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# SINKS
set sinks [dict create north {} south {}]
set core_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $trunk_master} continue
  if {[[$inst getMaster] getName] eq "chdec_core"} {
    lappend core_pins [list [[$iterm getBBox] xMin] $iterm]
  } elseif {[lindex [$inst getLocation] 1] > $core_top} {
    dict lappend sinks north $iterm
  } else {
    dict lappend sinks south $iterm
  }
}

# STRIP DRIVERS
# The tree builder clones a driver for any group of its sinks that lies further off than its longest wire,
# and builds no tree below the clone. Each strip's sinks are therefore split wherever 200 um along the strip
# holds none, and each part gets a driver of its own at its centre.
set tree_nets {}
set groups [dict create]
# The south drivers hang from one buffer below the middle channel, so that the trunk takes that channel.
set south_trunk [trunk_buffer clk_south_trunk $pin_x $south_y]
[$south_trunk findITerm A] connect $trunk_net
set south_net [odb::dbNet_create $block clk_south_trunk]
$south_net setSigType CLOCK
[$south_trunk findITerm X] connect $south_net
foreach strip {north south} y [list $north_y $south_y] feed [list $trunk_net $south_net] {
  set ordered [lsort -integer -index 0 [lmap iterm [dict get $sinks $strip] {
    list [lindex [[$iterm getInst] getLocation] 0] $iterm
  }]]
  set parts {}
  set part {}
  set last ""
  foreach entry $ordered {
    lassign $entry x iterm
    if {$last ne "" && $x - $last > round(200 * $dbu)} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    set last $x
  }
  lappend parts $part
  set number 0
  foreach part $parts {
    set x [expr {round(([lindex $part 0 0] + [lindex $part end 0]) / 2.0)}]
    set group ${strip}_$number
    set driver [trunk_buffer clk_${group}_driver $x $y]
    [$driver findITerm A] connect $feed
    trunk_net clk_$group $driver [lmap entry $part {lindex $entry 1}]
    lappend tree_nets clk_$group
    dict set groups $group [list $driver [list clk_$group]]
    puts "clock group $group: [llength $part] sinks from x [expr {[lindex $part 0 0] / $dbu}] to [expr {[lindex $part end 0] / $dbu}] um"
    incr number
  }
}

# PARTITION CLOCK PINS
# The four clock pins get a balanced tree of their own in the north strip: the driver stands midway between
# the two pairs' midpoints, with one repeater halfway out on each side, and each pair's midpoint buffer
# drives its two pins, so that every pin sees the same wire and buffers.
set core_pins [lmap entry [lsort -integer -index 0 $core_pins] {lindex $entry 1}]
if {[llength $core_pins] != 4} {
  error "expected four partition clock pins, found [llength $core_pins]"
}
set pin_xs [lmap iterm $core_pins {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]
set driver_x [expr {($west_x + $east_x) / 2}]
set driver [trunk_buffer clk_cores_driver $driver_x $north_y]
[$driver findITerm A] connect $trunk_net
set repeaters {}
foreach side {west east} x [list $west_x $east_x] pins [list [lrange $core_pins 0 1] [lrange $core_pins 2 3]] {
  set repeater [trunk_buffer clk_cores_${side}_repeater [expr {($driver_x + $x) / 2}] $north_y]
  set pair [trunk_buffer clk_cores_${side}_pair $x $north_y]
  lappend repeaters [$repeater findITerm A]
  trunk_net clk_cores_${side}_wire $repeater [list [$pair findITerm A]]
  trunk_net clk_cores_${side} $pair $pins
}
set core_net [odb::dbNet_create $block clk_cores]
$core_net setSigType CLOCK
[$driver findITerm X] connect $core_net
foreach load $repeaters {
  $load connect $core_net
}
dict set groups cores [list $driver {clk_cores_west clk_cores_east}]
puts "clock group cores: [llength $core_pins] sinks"

# TREE SINKS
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

# BALANCE
# Mean slow-corner arrival of each group's sinks, with the partitions' own insertion delay added at their
# clock pins, read from their slow view.
proc group_arrivals {insertion} {
  set block [ord::get_db_block]
  set means {}
  dict for {group entry} $::groups {
    lassign $entry driver nets
    set sum 0.0
    set count 0
    foreach net $nets {
      foreach iterm [tree_sinks [$block findNet $net]] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        set arrival [expr {[$path arrival] * 1e9}]
        if {[[[$iterm getInst] getMaster] getName] eq "chdec_core"} {
          set arrival [expr {$arrival + $insertion}]
        }
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    dict set means $group [expr {$sum / $count}]
  }
  return $means
}

proc view_insertion {lib} {
  set text [read [set file [open $lib]]]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path in $lib"
  }
  return $delay
}

# Buffers go in ahead of each early group's driver, next to it, until the group is within 0.1 ns of the
# latest one.
set clock_delays 0
proc balance_groups {insertion} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max
    set means [group_arrivals $insertion]
    puts "clock group arrivals, round $round: $means"
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {group mean} $means {
      set missing [expr {$latest - $mean}]
      if {$missing < 0.1} continue
      set driver [lindex [dict get $::groups $group] 0]
      lassign [$driver getLocation] x y
      set count [expr {max(1, int($missing / 0.12))}]
      for {set index 0} {$index < $count} {incr index} {
        set input [[$driver findITerm A] getNet]
        set name clk_delay_[incr ::clock_delays]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        [$buffer findITerm X] connect $net
        incr added
      }
    }
    if {!$added} break
    join_regions
    detailed_placement
  }
}
