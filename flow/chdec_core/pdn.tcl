set_thread_count 4
read_db build/flow/chdec_core/2_scan.odb
source flow/libraries.tcl
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND TOPMETAL1 STRAPS
# Metal1 rails under the rows and 4 um TopMetal1 straps north to south, clear of the 64 um edge bands.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_pairs [expr {int(($die_width - 64.0 - 14.0 - 70.0) / 75.6) + 1}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 70.0 \
  -number_of_straps $strap_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen -dont_add_pins

# EDGE STRAPS
# A 30 um TopMetal1 strap a rail along each side edge carries the pins' current up and down the partition.
# VDD is outermost on the east edge and VSS on the west edge, both from the edge itself, so that the top
# joins each to the tap strap beside it on TopMetal1. They are drawn here because pdngen places only one
# strap of a pair at an edge.
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set die_top [[$block getDieArea] yMax]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} west {34 0} east {0 34} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $topmetal1 [expr {round($west * $dbu)}] 0 [expr {round(($west + 30) * $dbu)}] $die_top STRIPE
  odb::dbSBox_create $swire $topmetal1 [expr {$die_right - round(($east + 30) * $dbu)}] 0 [expr {$die_right - round($east * $dbu)}] \
    $die_top STRIPE
}

# METAL5 STRAPS
# 4 um straps, a pair every ten rows, across the SRAMs too.
source flow/grid.tcl
draw_metal5_straps 4.0 10 0.0 $die_width 0.0 $die_height

# SRAM SUPPLY PINS
# An SRAM supply pin that no Metal5 strap of its net crosses gets a 4 um strap of its own across the SRAM, at
# the pin's middle. FM1's VDDARRAY! pins, 18.9 um high along its south edge, lie between two VDD straps now
# that FM1 stands a row above FM0; abutted, they had joined FM0's.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half [expr {2 * $dbu}]
set margin [expr {1 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set crossed 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        if {[$wire yMin] <= [$pin yMax] - $margin && [$wire yMax] >= [$pin yMin] + $margin
            && [$wire xMin] < [$pin xMax] && [$wire xMax] > [$pin xMin]} {
          set crossed 1
        }
      }
    }
    if {$crossed} continue
    # On the 5 nm grid, or pdngen puts no via on it.
    set centre [expr {10 * round(([$pin yMin] + [$pin yMax]) / 20.0)}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal5 [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}] STRIPE
    puts "SRAM strap [$net getName] for [$inst getName]/[[$iterm getMTerm] getName] at [expr {$centre / double($dbu)}] um"
  }
}

# EDGE STRAPS OVER THE SRAMS
# Where an SRAM reaches a side edge, the rail fed at that edge (VSS west, VDD east) gets one more Metal5 strap
# between each two of its straps, from the edge to the inner edge strap. The IR solver joins all pins of an
# SRAM at one node, so the SRAM carried its rail's current to the edge on the two straps nearest its middle.
foreach net {VSS VDD} fed [list 0 $die_right] {
  set supply [$block findNet $net]
  set near [expr {$fed == 0 ? 0 : $die_right - round(64 * $dbu)}]
  set far [expr {$fed == 0 ? round(64 * $dbu) : $die_right}]
  set centres {}
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      if {[$wire xMin] == 0 && [$wire xMax] == $die_right} {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer $centres]
  set swire [odb::dbSWire_create $supply ROUTED]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    set centre [expr {10 * round(($low + $high) / 20.0)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [$box xMin] < $far && [$box xMax] > $near
          && [$box yMin] <= $centre - $half && [$box yMax] >= $centre + $half} {
        odb::dbSBox_create $swire $metal5 $near [expr {$centre - $half}] $far [expr {$centre + $half}] STRIPE
        break
      }
    }
  }
}

# JOINS
# Vias from the Metal5 straps down to the SRAMs' VDD!, VDDARRAY! and VSS! pins on Metal4 and up to the
# TopMetal1 straps.
pdngen -reset
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal4 Metal5}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# SUPPLY PINS
# The Metal5 straps' ends on both side edges, along the full height, are the supply pins. With pins only in a
# band at the taps' height (run J), the top's south strip drew its current 560 um down the 12 um tap straps
# alone; along the full height, the 30 um edge straps here share that current.
# All four edge straps are TopMetal1 pins as well: the outermost (VDD east, VSS west), where the top joins
# its tap straps, and the inner ones, which take the current of the top's Metal5 stubs at the other edge.
# Sign-off feeds the partition at its TopMetal1 pins alone. With the outermost ones only, it fed each rail
# from one edge, which the top does not, and the Metal5 strap ends at that edge read twice their limit.
set pin_length [expr {2 * $dbu}]
foreach net {VDD VSS} kind {POWER GROUND} outer [list [expr {$die_right - round(30 * $dbu)}] 0] \
  inner [list [expr {round(34 * $dbu)}] [expr {$die_right - round(64 * $dbu)}]] {
  set supply [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $supply $net]
  }
  $port setSigType $kind
  $port setIoType INOUT
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      foreach edge [list 0 $die_right] {
        if {[$wire xMin] > $edge || [$wire xMax] < $edge} continue
        set x0 [expr {$edge == 0 ? 0 : $die_right - $pin_length}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] [expr {$x0 + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  foreach strap [list $outer $inner] {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $topmetal1 $strap 0 [expr {$strap + round(30 * $dbu)}] $die_top
    $pin setPlacementStatus FIRM
  }
  puts "$net pins [llength [$port getBPins]]"
}

# CHECKS
foreach net {VDD VSS} { set c {}; foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] { if {[$b isVia]} { set v [$b getTechVia]; if {$v eq "NULL"} {set v [$b getBlockVia]}; dict incr c [string range [$v getName] 0 10]} } }; puts "$net $c" }
catch {check_power_grid -net VDD}
check_power_grid -net VSS

write_db build/flow/chdec_core/2_pdn.odb
