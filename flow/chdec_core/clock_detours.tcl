# SRAM DETOURS
# The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no wire crosses an SRAM north to south:
# global route takes it round the SRAM's nearer end. The tree builder balances straight wires, so on run T3
# a tree net from south of the forward metric pair to north of it came out at 2.8 mm for 0.25 mm and
# 0.58 pF, and the branch below it clocked 0.8 ns late. Each tree wire that would cross an SRAM gets a
# buffer at the SRAM's nearer end instead, so that the estimate follows the route, and the tree is then
# balanced on that estimate.

# SRAM outlines with their 5 um keep-out, merged where they touch (the forward metric pair).
proc sram_obstacles {} {
  set block [ord::get_db_block]
  set halo [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          lset result $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
            [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# First obstacle that a straight wire between two points would cross north to south, with the end that the
# route takes (west or east; an end on the die's edge is closed), and the detour's length. Empty if none.
proc sram_crossing {x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  set best {}
  foreach box $::sram_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx0 || $x0 >= $bx1 || $x1 <= $bx0 || $x1 >= $bx1} continue
    if {!(($y0 < $by0 && $y1 > $by1) || ($y1 < $by0 && $y0 > $by1))} continue
    set direct [expr {abs($x0 - $x1)}]
    set options {}
    if {$bx0 > [$die xMin]} {
      lappend options [list west [expr {abs($x0 - $bx0) + abs($x1 - $bx0) - $direct}]]
    }
    if {$bx1 < [$die xMax]} {
      lappend options [list east [expr {abs($x0 - $bx1) + abs($x1 - $bx1) - $direct}]]
    }
    if {![llength $options]} continue
    lassign [lindex [lsort -integer -index 1 $options] 0] side detour
    if {![llength $best] || $detour > [lindex $best 2]} {
      set best [list $box $side $detour]
    }
  }
  return $best
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# One buffer a driver and SRAM end: it stands beside the end, on the driver's side, and takes every load of
# that driver whose wire would go round that end. A wire from the buffer may cross a further SRAM, so the
# pass repeats.
proc split_sram_detours {buffer_master min_detour} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set gap [expr {round(8 * $dbu)}]
  set ::sram_boxes [sram_obstacles]
  if {![info exists ::sram_detour_count]} {
    set ::sram_detour_count 0
  }
  set added 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    lassign [iterm_centre $driver] dx dy
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_centre $iterm] lx ly
      set crossing [sram_crossing $dx $dy $lx $ly]
      if {![llength $crossing] || [lindex $crossing 2] < $min_detour * $dbu} continue
      dict lappend groups [lrange $crossing 0 1] $iterm
    }
    dict for {key loads} $groups {
      lassign $key box side
      lassign $box bx0 by0 bx1 by1
      set x [expr {$side eq "west" ? $bx0 - $gap : $bx1 + $gap}]
      set y [expr {$dy < $by0 ? $by0 - $gap : $by1 + $gap}]
      set name sram_detour_[incr ::sram_detour_count]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
  }
  puts "SRAM detour buffers: $added"
  return $added
}

# BALANCE ON THE ESTIMATE
# The detour buffers make the branches beyond an SRAM late. Buffers go in ahead of each tree node (buffer or
# clock gate) whose whole subtree clocks early, one a step of the shortfall, so that every subtree's latest
# register comes near the target, a high quantile of all register clocks.
proc clock_node_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    set output [$inst findITerm X]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set output [$inst findITerm GCLK]
  } else {
    return NULL
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return NULL
  }
  return $net
}

proc clock_sink_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc clock_subtree_latest {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set below [clock_node_output $inst]
    if {$below ne "NULL"} {
      set arrival [clock_subtree_latest $below]
      dict set ::clock_latest [$inst getName] $arrival
    } else {
      set arrival [clock_sink_arrival $iterm]
      if {$arrival ne ""} {
        lappend ::clock_sinks $arrival
      }
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc clock_balance_walk {net added target step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set below [clock_node_output $inst]
    if {$below eq "NULL" || ![dict exists $::clock_latest [$inst getName]]} continue
    set latest [dict get $::clock_latest [$inst getName]]
    if {$latest eq ""} continue
    set count [expr {int(floor(($target - $latest - $added) / $step))}]
    set here $added
    if {$count > 0} {
      lappend ::clock_balance_plan [list $inst $iterm $count]
      set here [expr {$added + $count * $step}]
    }
    clock_balance_walk $below $here $target $step
  }
}

proc clock_delay_node {inst input count master} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set feed [$input getNet]
    set name clock_balance_[incr ::clock_balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
  }
}

proc balance_clock_tree {root quantile step buffer_master} {
  # Arrivals are read only once the design has been timed.
  report_worst_slack -max
  report_worst_slack -min
  set ::clock_latest [dict create]
  set ::clock_sinks {}
  clock_subtree_latest $root
  set sorted [lsort -real $::clock_sinks]
  set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  puts [format "clock balance: %d sinks from %.3f to %.3f ns, target %.3f ns" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] $target]
  if {![info exists ::clock_balance_count]} {
    set ::clock_balance_count 0
  }
  set ::clock_balance_plan {}
  clock_balance_walk $root 0.0 $target $step
  set before $::clock_balance_count
  set master [[ord::get_db] findMaster $buffer_master]
  foreach entry $::clock_balance_plan {
    clock_delay_node {*}$entry $master
  }
  puts "clock balance buffers: [expr {$::clock_balance_count - $before}]"
}
