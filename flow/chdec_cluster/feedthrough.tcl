# CHANNEL FEEDTHROUGHS
# The partitions block every layer, so each wire between the north and the south strip must take a channel or
# an end. The router looks for a way round only near a wire's own pins, so beside the middle channel it
# crossed the partitions instead of taking the next channel. Each such wire is cut at the mouths of a channel
# that still has room, nearest first: a buffer at the mouth on the driver's side drives the channel, and a
# buffer at the far mouth drives the far loads. Repair leaves the wire between them alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set feed_master [[ord::get_db] findMaster sg13g2_buf_8]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend cores [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set cores [lmap entry [lsort -integer -index 0 $cores] {lindex $entry 1}]
set core_bottom [[lindex $cores 0] yMin]
set core_top [[lindex $cores 0] yMax]

# Channels between the partitions take 60 wires each and the ends 400, less than the router's count of
# their vertical tracks.
set passages {}
foreach west [lrange $cores 0 2] east [lrange $cores 1 3] {
  lappend passages [list [expr {([$west xMax] + [$east xMin]) / 2}] 60 0]
}
lappend passages [list [expr {([$die xMin] + [[lindex $cores 0] xMin]) / 2}] 400 0]
lappend passages [list [expr {([[lindex $cores 3] xMax] + [$die xMax]) / 2}] 400 0]

# Wires cut by an earlier pass keep their channel.
set count 0
foreach net [$block getNets] {
  if {![regexp {^feed_(\d+)_channel$} [$net getName] -> number]} continue
  set count [expr {max($count, $number + 1)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set x [lindex [[$iterm getInst] getLocation] 0]
    set nearest 0
    foreach passage $passages index [lsearch -all $passages *] {
      if {abs([lindex $passage 0] - $x) < abs([lindex $passages $nearest 0] - $x)} {
        set nearest $index
      }
    }
    lset passages $nearest 1 [expr {[lindex $passages $nearest 1] - 1}]
  }
}

proc pin_side {y} {
  if {$y >= $::core_top} {
    return north
  } elseif {$y <= $::core_bottom} {
    return south
  }
  return side
}

# CROSSING NETS
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver ""
  set loads [dict create north {} south {} side {}]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set side [pin_side [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver [list $side [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      dict lappend loads $side $iterm
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set side [pin_side [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$port getIoType] eq "INPUT"} {
      set driver [list $side [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      dict lappend loads $side $port
    }
  }
  if {$driver eq "" || [llength [dict get $loads side]]} continue
  lassign $driver driver_side driver_x
  set far [expr {$driver_side eq "north" ? "south" : "north"}]
  if {$driver_side eq "side" || ![llength [dict get $loads $far]]} continue
  lappend crossing [list $driver_x $net $driver_side [dict get $loads $far]]
}

# BUFFERS
# The buffers of one channel stand in a block of rows at each mouth, 20 rows deep and a few sites apart, so
# that legalisation keeps them beside the channel and its wire runs straight down it.
set first_count $count
foreach entry [lsort -integer -index 0 $crossing] {
  lassign $entry driver_x net driver_side far_loads
  set best -1
  foreach passage $passages index [lsearch -all $passages *] {
    lassign $passage x room
    if {$room <= 0} continue
    if {$best < 0 || abs($x - $driver_x) < abs([lindex $passages $best 0] - $driver_x)} {
      set best $index
    }
  }
  lassign [lindex $passages $best] x room
  lset passages $best 1 [expr {$room - 1}]
  set slot [expr {[lindex $passages $best 2] + 0}]
  lset passages $best 2 [expr {$slot + 1}]
  set offset [expr {($slot / 20 % 2 ? 1 : -1) * (($slot / 40) * round(12 * $dbu) + round(8 * $dbu))}]
  set x [expr {$x + $offset}]
  set north_y [expr {$core_top + (2 + $slot % 20) * $row_height}]
  set south_y [expr {$core_bottom - (3 + $slot % 20) * $row_height}]
  set near_y [expr {$driver_side eq "north" ? $north_y : $south_y}]
  set far_y [expr {$driver_side eq "north" ? $south_y : $north_y}]
  set near [odb::dbInst_create $block $feed_master feed_${count}_near]
  set far [odb::dbInst_create $block $feed_master feed_${count}_far]
  foreach inst [list $near $far] y [list $near_y $far_y] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  # Channel wire diode: on top run Z3 the router took 12 of these 1.3 mm wires up a layer on their way, which
  # left the far buffer's gate over the antenna ratio (up to 384 against 200); the diodes that the routed
  # round then put at the crowded mouths stalled its next route. Each far buffer gets its diode here.
  set diode [odb::dbInst_create $block $diode_master feed_${count}_diode]
  $diode setLocation [expr {$x + [$feed_master getWidth] / 2}] $far_y
  $diode setPlacementStatus PLACED
  set channel_net [odb::dbNet_create $block feed_${count}_channel]
  set far_net [odb::dbNet_create $block feed_${count}_far_net]
  [$near findITerm A] connect $net
  [$near findITerm X] connect $channel_net
  [$far findITerm A] connect $channel_net
  [$diode findITerm A] connect $channel_net
  [$far findITerm X] connect $far_net
  foreach load $far_loads {
    $load disconnect
    $load connect $far_net
  }
  $channel_net setDoNotTouch 1
  incr count
}
puts "feedthroughs: [expr {$count - $first_count}] new, $count in all"
foreach passage $passages {
  puts "passage at [expr {[lindex $passage 0] / double($dbu)}] um, room left [lindex $passage 1]"
}
