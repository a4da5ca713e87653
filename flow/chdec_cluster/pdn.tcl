set_thread_count 4
read_db build/flow/chdec_cluster/2_scan.odb
source flow/libraries.tcl
source flow/grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITIONS
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chdec_core"} {
    lappend cores [list [[$inst getBBox] xMin] $inst]
  }
}
set cores [lmap entry [lsort -integer -index 0 $cores] {lindex $entry 1}]
set core_bottom [[[lindex $cores 0] getBBox] yMin]
set core_top [[[lindex $cores 0] getBBox] yMax]

# STRIP GRID
# Metal1 rails and TopMetal1 straps in the two strips; pdngen stops the straps at the partitions.
define_pdn_grid -name strips -voltage_domains CORE
add_pdn_stripe -grid strips -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid strips -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 70.0
add_pdn_connect -grid strips -layers {Metal1 TopMetal1}
pdngen -dont_add_pins

# TAP STRAPS
# A 12 um TopMetal1 strap a rail in each channel and at each end, the full height of the cluster. The chip's
# TopMetal2 trunks cross them at mid height, where the five taps a rail stand.
set strap [expr {12 * $dbu}]
set gap [expr {2 * $dbu}]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set die_top [[$block getDieArea] yMax]
set centres [list [expr {[[[lindex $cores 0] getBBox] xMin] / 2}]]
foreach west [lrange $cores 0 2] east [lrange $cores 1 3] {
  lappend centres [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend centres [expr {([[[lindex $cores 3] getBBox] xMax] + [[$block getDieArea] xMax]) / 2}]

# STRIP STRAPS CLEAR OF THE TAP STRAPS
# The strip straps keep their pitch from the core's edge and landed on tap straps of the other rail in three
# places (a VDD to VSS short on run H). Strip shapes above Metal1 within 5 um of a tap strap go, vias
# included; the Metal1 rails stay.
set clear [expr {5 * $dbu}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal1"} continue
      foreach centre $centres {
        if {[$sbox xMax] > $centre - $gap / 2 - $strap - $clear && [$sbox xMin] < $centre + $gap / 2 + $strap + $clear} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "strip shapes removed beside tap straps: $removed"

foreach net {VDD VSS} side {-1 1} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach centre $centres {
    set near [expr {$centre + $side * $gap / 2}]
    set far [expr {$centre + $side * ($gap / 2 + $strap)}]
    odb::dbSBox_create $swire $topmetal1 [expr {min($near, $far)}] 0 [expr {max($near, $far)}] $die_top STRIPE
  }
}

# STRIP METAL5 STRAPS
draw_metal5_straps 4.0 10 0.0 $die_width 0.0 [expr {$core_bottom / double($dbu)}]
draw_metal5_straps 4.0 10 0.0 $die_width [expr {$core_top / double($dbu)}] $die_height

# STUBS TO THE PARTITIONS
# A Metal5 stub runs from each partition supply pin across its channel to the neighbour, or across its end
# to the die edge, over both tap straps and 1 um into the pin.
set overlap [expr {1 * $dbu}]
set stubs 0
set edges [list [[$block getDieArea] xMin]]
foreach inst $cores {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [[$block getDieArea] xMax]
foreach inst $cores index {0 1 2 3} {
  set west_end [lindex $edges [expr {2 * $index}]]
  set east_end [lindex $edges [expr {2 * $index + 3}]]
  lassign [$inst getLocation] origin_x origin_y
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal5"} continue
        set y0 [expr {$origin_y + [$shape yMin]}]
        set y1 [expr {$origin_y + [$shape yMax]}]
        if {[$shape xMin] == 0} {
          set x0 $west_end
          set x1 [expr {[$box xMin] + $overlap}]
        } else {
          set x0 [expr {[$box xMax] - $overlap}]
          set x1 $east_end
        }
        odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
        incr stubs
      }
    }
  }
}
puts "stubs $stubs"

pdngen -reset
define_pdn_grid -name joins -existing
add_pdn_connect -grid joins -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# SUPPLY TAPS
# Five TopMetal1 pins a rail, 20 um high, at mid height on the tap straps.
set tap_half [expr {10 * $dbu}]
set middle [expr {$die_top / 2}]
foreach net {VDD VSS} side {-1 1} kind {POWER GROUND} {
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $port setSigType $kind
  $port setIoType INOUT
  foreach centre $centres {
    set near [expr {$centre + $side * $gap / 2}]
    set far [expr {$centre + $side * ($gap / 2 + $strap)}]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $topmetal1 [expr {min($near, $far)}] [expr {$middle - $tap_half}] [expr {max($near, $far)}] \
      [expr {$middle + $tap_half}]
    $pin setPlacementStatus FIRM
  }
  puts "$net taps [llength [$port getBPins]]"
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/chdec_cluster/2_pdn.odb
