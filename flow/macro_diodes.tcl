# MACRO PIN DIODES
# The abstracts of the memories and the partition do not show the metal inside them, and a driver inside a
# macro may join a net only from a higher metal, so nets across a macro's edge broke the antenna rule in the
# GDS while check_antennas passed. Each input pin of a macro gets a diode of its own in the rows just outside
# the macro's nearer edge, held there before global placement, and each cell input that a macro output
# drives gets one beside the cell. A pin whose net already has a diode within reach keeps it, so that a later
# stage adds only what its edits took away, once each diode is back on its pin's net. Nets between macros
# alone (the neighbour wires across a channel) take none, nor pins on a west or east edge: the channels and
# ends have no rows, and the diode's wire would climb to the nearest strip. Nor do clock pins, whose nets the
# tree builder and the clock repeaters own.
namespace eval macro_diodes {
  variable reach_um 20.0
  variable rows_out 3
}

proc macro_diodes::master {} {
  return [[ord::get_db] findMaster sg13g2_antennanp]
}

proc macro_diodes::is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Clock pins take no diode: the tree builder stops on a cell without an output on a macro's clock net
# (signal 11 in its latency balancing). The memories' LEFs give their clocks USE SIGNAL, so names tell.
proc macro_diodes::is_clock {iterm} {
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    return 1
  }
  set name [[$iterm getMTerm] getName]
  return [expr {[string match *_CLK $name] || $name in {clk tck}}]
}

# Nets with a cell or a port on them, tie nets among them: a tie's wire to a macro pin can be long.
proc macro_diodes::crosses {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc macro_diodes::has_near {net x y} {
  variable reach_um
  set reach [expr {round($reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc macro_diodes::create {prefix iterm x y status {orient R0}} {
  set net [$iterm getNet]
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [master] ${prefix}_$index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $net
  odb::dbStringProperty_create $inst macro_diode_inst [[$iterm getInst] getName]
  odb::dbStringProperty_create $inst macro_diode_pin [[$iterm getMTerm] getName]
  return $inst
}

# A repair that buffers a guarded net leaves the diode on the driver's side: each diode goes back to the net
# of the pin that it was made for.
proc macro_diodes::rejoin {prefix} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set owner [odb::dbStringProperty_find $inst macro_diode_inst]
    set pin [odb::dbStringProperty_find $inst macro_diode_pin]
    if {$owner eq "NULL" || $pin eq "NULL"} continue
    set cell [$block findInst [$owner getValue]]
    if {$cell eq "NULL"} {
      odb::dbInst_destroy $inst
      incr moved
      continue
    }
    set net [[$cell findITerm [$pin getValue]] getNet]
    set terminal [$inst findITerm A]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr moved
    } elseif {[$terminal getNet] ne $net} {
      $terminal disconnect
      $terminal connect $net
      incr moved
    }
  }
  puts "macro diodes moved back to their pins' nets: $moved"
  return $moved
}

# Input pins of the macros: a slot in the first rows outside the nearer south or north edge, held FIRM
# before global placement. Later stages give PLACED, for the legaliser. A pin with no slot within reach gets
# a PLACED diode at the pin.
proc macro_diodes::insert_inputs {prefix {status FIRM}} {
  rejoin $prefix
  variable reach_um
  variable rows_out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[master] getWidth]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {round($reach_um * $dbu)}]
  set rows [$block getRows]
  array set taken {}
  set held 0
  set loose 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![crosses $net] || [is_clock $iterm]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      # Pins on the west and east edges face a channel or an end, which have no rows
      if {min($x - [$box xMin], [$box xMax] - $x) < min($y - [$box yMin], [$box yMax] - $y)} continue
      set south [expr {$y - [$box yMin] <= [$box yMax] - $y}]
      if {[has_near $net $x [expr {$south ? [$box yMin] : [$box yMax]}]]} continue
      # Rows outside the edge, nearest first
      set near {}
      foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox xMin] > $x + $reach || [$rbox xMax] < $x - $reach} continue
        if {$south && [$rbox yMax] <= [$box yMin]} {
          lappend near [list [expr {[$box yMin] - [$rbox yMax]}] $row]
        } elseif {!$south && [$rbox yMin] >= [$box yMax]} {
          lappend near [list [expr {[$rbox yMin] - [$box yMax]}] $row]
        }
      }
      set near [lrange [lsort -integer -index 0 $near] 0 [expr {$rows_out - 1}]]
      set placed 0
      foreach entry $near {
        set row [lindex $entry 1]
        set rbox [$row getBBox]
        set ry [$rbox yMin]
        set origin [$rbox xMin]
        set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach && !$placed} {incr step} {
          foreach sign {1 -1} {
            set sx [expr {$start + $sign * $step * $site}]
            if {$sx < [$rbox xMin] || $sx + $width > [$rbox xMax]} continue
            set free 1
            for {set s $sx} {$s < $sx + $width} {incr s $site} {
              if {[info exists taken($ry,$s)]} {
                set free 0
                break
              }
            }
            if {!$free} continue
            for {set s $sx} {$s < $sx + $width} {incr s $site} {
              set taken($ry,$s) 1
            }
            create $prefix $iterm $sx $ry $status [$row getOrient]
            set placed 1
            break
          }
        }
        if {$placed} break
      }
      if {$placed} {
        incr held
      } else {
        create $prefix $iterm $x [expr {$south ? [$box yMin] : [$box yMax]}] PLACED
        incr loose
      }
    }
  }
  puts "macro input diodes: $held held beside their pins, $loose left to the legaliser"
  return [expr {$held + $loose}]
}

# Cell inputs driven by macro outputs: a PLACED diode at the cell, for the legaliser.
proc macro_diodes::insert_loads {prefix} {
  rejoin $prefix
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [is_clock $iterm]} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [is_diode $cell]} continue
        lassign [$cell getLocation] x y
        if {[has_near $net $x $y]} continue
        create $prefix $load $x $y PLACED
        incr count
      }
    }
  }
  puts "macro load diodes: $count"
  return $count
}

# Distance from a diode to the nearest other pin of its net, in um; -1 for none
proc macro_diodes::distance {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return -1
  }
  lassign [$inst getLocation] x y
  set best -1
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} continue
    set box [$iterm getBBox]
    set d [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The legaliser may take a diode far from its pin, where its wire only adds metal: those go.
proc macro_diodes::prune {prefix} {
  variable reach_um
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    if {[distance $inst] > 2 * $reach_um} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "macro diodes removed beyond [expr {2 * $reach_um}] um of their pins: $removed"
  return $removed
}

proc macro_diodes::report {prefix} {
  set bins {10 0 30 0 100 0 far 0}
  set worst 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set best [distance $inst]
    if {$best < 0} continue
    incr count
    set worst [expr {max($worst, $best)}]
    if {$best < 10} {
      dict incr bins 10
    } elseif {$best < 30} {
      dict incr bins 30
    } elseif {$best < 100} {
      dict incr bins 100
    } else {
      dict incr bins far
    }
  }
  puts [format "macro diodes %d, by distance to their pins: under 10 um %d, 10 to 30 um %d, 30 to 100 um %d, over 100 um %d; worst %.1f um" \
    $count [dict get $bins 10] [dict get $bins 30] [dict get $bins 100] [dict get $bins far] $worst]
}
