set database build/flow/chdec_core/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
if {![file exists $database]} {
  error "no placed database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAMS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram([lindex [split [$inst getName] /] 0]) $inst
  }
}
set expected {u_ap_even_ram u_ap_odd_ram u_fm0_ram u_fm1_ram u_llr_ram}
judge srams [expr {[lsort [array names sram]] eq $expected}] "found [lsort [array names sram]]"
foreach name $expected {
  if {![info exists sram($name)]} {
    error "SRAM $name is missing, so the floorplan cannot be judged"
  }
  set box($name) [$sram($name) getBBox]
}

# UTILIZATION
# Standard cells over the core outside the SRAMs; the keep-outs count as free area.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($die_width * $die_height - $sram_area)}]
judge utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% of the area outside the SRAMs, target 52 +- 2" $utilization]

# MACRO PLACES AND ORIENTATIONS
foreach name $expected {
  set orient($name) [$sram($name) getOrient]
}
judge orientation [expr {$orient(u_ap_even_ram) eq "R0" && $orient(u_ap_odd_ram) eq "R0" && $orient(u_llr_ram) eq "R0" \
  && $orient(u_fm0_ram) eq "R0" && $orient(u_fm1_ram) eq "MX"}] \
  "AP_EVEN $orient(u_ap_even_ram), AP_ODD $orient(u_ap_odd_ram), LLR $orient(u_llr_ram), FM0 $orient(u_fm0_ram), FM1 $orient(u_fm1_ram)"
set south_channel [microns [$box(u_ap_even_ram) yMin]]
judge a_priori_south [expr {[$box(u_ap_even_ram) yMin] == [$box(u_ap_odd_ram) yMin] && $south_channel >= 30.0 \
  && $south_channel <= 90.0 && [$box(u_ap_even_ram) xMax] < [$box(u_ap_odd_ram) xMin]}] \
  [format "pin rows %.1f um above the south edge, 30 to 90, AP_EVEN west of AP_ODD" $south_channel]
set window [microns [expr {[$box(u_ap_odd_ram) xMin] - [$box(u_ap_even_ram) xMax]}]]
judge pin_window [expr {$window >= 60.0}] [format "%.1f um between the a priori memories, at least 60" $window]
set north_gap [expr {$die_height - [microns [$box(u_llr_ram) yMax]]}]
# The rows stop one row short of the edge, so the memory stands within two rows of it.
judge llr_north [expr {$north_gap < 2 * 3.78}] [format "%.2f um below the north edge, under 7.56" $north_gap]
# FM1 stands one row above FM0: abutted, their own Metal2 breaks M2.b.
set fm_gap [microns [expr {[$box(u_fm1_ram) yMin] - [$box(u_fm0_ram) yMax]}]]
judge fm_back_to_back [expr {$fm_gap >= 1.0 && $fm_gap <= 2 * 3.78 && [$box(u_fm0_ram) xMin] == [$box(u_fm1_ram) xMin]}] \
  [format "FM0 top %.2f, FM1 bottom %.2f, %.2f um apart, 1 to 7.56" [microns [$box(u_fm0_ram) yMax]] \
  [microns [$box(u_fm1_ram) yMin]] $fm_gap]

# CHANNELS
# Each SRAM pin row faces a channel of at least 30 um, and the side edges keep 30 um clear beside the
# forward metric and LLR memories for the rows of neighbour pins.
set below_fm [microns [expr {[$box(u_fm0_ram) yMin] - [$box(u_ap_even_ram) yMax]}]]
set above_fm [microns [expr {[$box(u_llr_ram) yMin] - [$box(u_fm1_ram) yMax]}]]
set west [microns [tcl::mathfunc::min [$box(u_fm0_ram) xMin] [$box(u_llr_ram) xMin]]]
set east [expr {$die_width - [microns [tcl::mathfunc::max [$box(u_fm0_ram) xMax] [$box(u_llr_ram) xMax]]]}]
judge channels [expr {$below_fm >= 30.0 && $above_fm >= 30.0 && $west >= 30.0 && $east >= 30.0}] \
  [format "FM0 to AP %.1f, LLR to FM1 %.1f, west %.1f, east %.1f um" $below_fm $above_fm $west $east]

# KEEP-OUTS
set halo [expr {5 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach name $expected {
    set keep $box($name)
    if {[$cell xMax] > [$keep xMin] - $halo && [$cell xMin] < [$keep xMax] + $halo \
      && [$cell yMax] > [$keep yMin] - $halo && [$cell yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
judge keep_outs [expr {$intruders == 0}] "$intruders cells inside the 5 um keep-out of an SRAM"

# PIN SIDES
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {ld_* north clk north rst_n north apm_* south apd_* south seq_* south cfg_* south bist_* south
  test_mode south scan_* south nbw_* west nbe_* east}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  set side none
  foreach {pattern wanted} $sides {
    if {[string match $pattern [$bterm getName]]} {
      set side $wanted
      break
    }
  }
  set actual [edge_of $bterm]
  if {$actual ne $side} {
    lappend misplaced "[$bterm getName] $actual"
  }
  set x [microns [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
  if {[string match apm_even_* [$bterm getName]] && ($x < [microns [$box(u_ap_even_ram) xMin]] || $x > [microns [$box(u_ap_even_ram) xMax]])} {
    lappend misplaced "[$bterm getName] not under AP_EVEN"
  }
  if {[string match apm_odd_* [$bterm getName]] && ($x < [microns [$box(u_ap_odd_ram) xMin]] || $x > [microns [$box(u_ap_odd_ram) xMax]])} {
    lappend misplaced "[$bterm getName] not under AP_ODD"
  }
  foreach pattern {apd_* seq_* cfg_* bist_* test_mode scan_*} {
    if {[string match $pattern [$bterm getName]] && ($x < [microns [$box(u_ap_even_ram) xMax]] || $x > [microns [$box(u_ap_odd_ram) xMin]])} {
      lappend misplaced "[$bterm getName] outside the pin window"
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins, misplaced: [lrange $misplaced 0 9]"

set unmatched {}
foreach bterm [$block getBTerms] {
  if {![string match nbw_* [$bterm getName]] || [llength [$bterm getBPins]] == 0} continue
  set partner [$block findBTerm [string map {nbw_ nbe_} [$bterm getName]]]
  if {$partner eq "NULL" || [llength [$partner getBPins]] == 0 \
    || [[[lindex [$bterm getBPins] 0] getBBox] yCenter] != [[[lindex [$partner getBPins] 0] getBBox] yCenter]} {
    lappend unmatched [$bterm getName]
  }
}
judge neighbour_pins_face [expr {[llength $unmatched] == 0}] "unmatched: [lrange $unmatched 0 9]"

# SUPPLY PINS
# Metal5 straps' ends on the side edges, along the full height, and two TopMetal1 edge straps a rail over the
# full height: the outer one from the edge inwards (VDD east, VSS west) and the inner one 34 to 64 um from
# the other edge.
set supply_faults {}
set band [expr {round(64 * [$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} outer {east west} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend supply_faults "$net has no pins"
    continue
  }
  set sides_seen {}
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      if {[[$pin_box getTechLayer] getName] eq "TopMetal1"} {
        set at_west [expr {[$pin_box xMin] == [$die xMin]}]
        set at_east [expr {[$pin_box xMax] == [$die xMax]}]
        set near_west [expr {!$at_west && [$pin_box xMax] <= [$die xMin] + $band}]
        set near_east [expr {!$at_east && [$pin_box xMin] >= [$die xMax] - $band}]
        set full [expr {[$pin_box yMin] == [$die yMin] && [$pin_box yMax] == [$die yMax]}]
        if {$full && (($outer eq "west" && $at_west) || ($outer eq "east" && $at_east))} {
          lappend straps outer
        } elseif {$full && (($outer eq "west" && $near_east) || ($outer eq "east" && $near_west))} {
          lappend straps inner
        } else {
          lappend supply_faults [format "%s TopMetal1 pin at %.1f um, x %.1f um" $net $y [microns [$pin_box xMin]]]
        }
        continue
      }
      if {[[$pin_box getTechLayer] getName] ne "Metal5" || ([$pin_box xMin] != [$die xMin] && [$pin_box xMax] != [$die xMax])} {
        lappend supply_faults [format "%s pin at %.1f um on %s" $net $y [[$pin_box getTechLayer] getName]]
      }
      lappend sides_seen [expr {[$pin_box xMin] == [$die xMin] ? "west" : "east"}]
    }
  }
  if {[lsort -unique $sides_seen] ne {east west}} {
    lappend supply_faults "$net pins only on [lsort -unique $sides_seen]"
  }
  if {[lsort $straps] ne {inner outer}} {
    lappend supply_faults "$net lacks its two TopMetal1 edge pins"
  }
}
judge supply_pins [expr {[llength $supply_faults] == 0}] "faults: [lrange $supply_faults 0 5]"

# SCAN CHAINS
# Chains are traced from scan_in[i] through each flop's SCD and Q, past the buffers that repair inserted.
proc through_buffers {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  return $sinks
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend flops [$inst getName]
  }
}
set enabled 0
foreach sink [through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SCE"} {
    incr enabled
  }
}
set stitched {}
set lengths {}
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end "scan_out\[$chain\]"
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set next NULL
    foreach sink [through_buffers $net] {
      if {[string match *BTerm* $sink]} {
        if {[$sink getName] eq $end} {
          set reached 1
        }
        continue
      }
      if {[[$sink getMTerm] getName] ne "SCD"} continue
      set inst [$sink getInst]
      if {[dict exists $stitched [$inst getName]] || $next ne "NULL"} {
        lappend chain_faults "chain $chain forks or loops at [$inst getName]"
        set next NULL
        break
      }
      dict set stitched [$inst getName] $chain
      set next [[$inst findITerm Q] getNet]
      incr length
    }
    set net $next
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not reach $end"
  }
  lappend lengths $length
}
set loose [expr {[llength $flops] - [dict size $stitched]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
judge scan_chains [expr {[llength $lengths] == 4 && $loose == 0 && $spread >= 0 && $spread <= 1 && [llength $chain_faults] == 0}] \
  "lengths $lengths, $loose flops off every chain, [lrange $chain_faults 0 4]"
judge scan_enable [expr {$enabled == [llength $flops] && $enabled > 0}] "$enabled of [llength $flops] scan flops enabled from scan_en"

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, the grid on Metal5 and TopMetal1, and nothing reaches TopMetal2.
set layer_faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend layer_faults "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_faults "[$net getName] has TopMetal2"
      }
    }
  }
}
set settings [read [open flow/libraries.tcl]]
if {![regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5$} $settings]} {
  lappend layer_faults "flow/libraries.tcl does not hold signals and clocks to Metal2-Metal5"
}
judge routing_layers [expr {[llength $layer_faults] == 0}] "faults: [lrange [lsort -unique $layer_faults] 0 5]"

puts "$passed passed, $failed failed"
if {$failed} {
  error "floorplan check failed on $database"
}
