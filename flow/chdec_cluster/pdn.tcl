set_thread_count 8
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
# TopMetal2 trunks cross them at mid height, where the five taps a rail stand. The end straps stand 15 um
# outside the end partitions, as in a channel, so that they join those partitions' edge straps too.
set strap [expr {12 * $dbu}]
set gap [expr {2 * $dbu}]
set half_channel [expr {15 * $dbu}]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set die_top [[$block getDieArea] yMax]
set centres [list [expr {[[[lindex $cores 0] getBBox] xMin] - $half_channel}]]
foreach west [lrange $cores 0 2] east [lrange $cores 1 3] {
  lappend centres [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend centres [expr {[[[lindex $cores 3] getBBox] xMax] + $half_channel}]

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

# SOUTH STRIP TRUNKS
# The crossbars draw about 15 mA in the south strip near the middle channel, which reached them over up to
# 850 um of Metal1 rails and 4 um Metal5 straps (0.72% of drop at the top against its 0.6%). Two TopMetal1
# trunks of seven rows along the strip's top edge, VDD above VSS, carry it instead and join the tap straps of
# their net directly. They replace the strip's Metal5 straps, so that Metal5 there is left to the crossbars.
# Their edges lie halfway between rails, clear of the via stacks' pads.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk [expr {7 * $row_height}]
set vdd_top [expr {$core_bottom - 3 * $row_height / 2}]
set vss_top [expr {$vdd_top - $trunk - $row_height}]
set trunk_bands [dict create VDD [list [expr {$vdd_top - $trunk}] $vdd_top] VSS [list [expr {$vss_top - $trunk}] $vss_top]]
set trunk_clear [expr {2 * $dbu}]
# Jumpers are three rows high. Seven rows gained 0.03% of drop for more Metal5 at each tap, and read 125% of
# the density limit on Metal5 where a jumper takes in a strip strap's via stack.
set jumper [expr {3 * $row_height}]
set metal4 [[ord::get_db_tech] findLayer Metal4]

# Each trunk cuts the strip straps of the other net. That net's rails under the trunk keep their via stacks
# up to Metal4 only, where a bar under each strap joins them. The bar runs the strap's length in the strip, so
# that every rail's stack feeds it, on Metal4 that the strap's via stacks already block every two rows.
foreach net {VDD VSS} other {VSS VDD} {
  lassign [dict get $trunk_bands $net] y0 y1
  set cut_y0 [expr {$y0 - $trunk_clear}]
  set cut_y1 [expr {$y1 + $trunk_clear}]
  set cut {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set top [$via getTopLayer]
        if {$top ne $metal5 && $top ne $topmetal1} continue
        if {[$sbox yMax] > $cut_y0 && [$sbox yMin] < $cut_y1} {
          odb::dbSBox_destroy $sbox
        }
      } elseif {[$sbox xMax] - [$sbox xMin] < $strap && [$sbox yMax] > $cut_y0 && [$sbox yMin] < $cut_y1} {
        if {[$sbox getTechLayer] eq $topmetal1} {
          lappend cut [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          odb::dbSBox_destroy $sbox
        } elseif {[$sbox getTechLayer] eq $metal5} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
  set swire [odb::dbSWire_create [$block findNet $other] ROUTED]
  foreach box $cut {
    lassign $box x0 strap_y0 x1 strap_y1
    if {$strap_y0 < $cut_y0} {
      odb::dbSBox_create $swire $topmetal1 $x0 $strap_y0 $x1 $cut_y0 STRIPE
    }
    if {$strap_y1 > $cut_y1} {
      odb::dbSBox_create $swire $topmetal1 $x0 $cut_y1 $x1 $strap_y1 STRIPE
    }
    odb::dbSBox_create $swire $metal4 $x0 $strap_y0 $x1 [expr {min($strap_y1, $core_bottom)}] STRIPE
  }
  puts "$other strip straps cut under the $net trunk: [llength $cut]"

  # Trunk pieces end 2 um short of the other net's tap straps and cross under them on Metal5 jumpers, which
  # reach 12 um under the tap strap and the trunk piece on either side. Without the jumpers the drop was 0.69%.
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set x $trunk_clear
  set middle_y [expr {($y0 + $y1) / 2}]
  foreach centre $centres {
    if {$net eq "VDD"} {
      set stop [expr {$centre - $gap / 2}]
      set resume [expr {$centre + $gap / 2 + $strap + $gap}]
      set jumper_x0 [expr {$centre - $gap / 2 - $strap}]
      set jumper_x1 [expr {$resume + $strap}]
    } else {
      set stop [expr {$centre - $gap / 2 - $strap - $gap}]
      set resume [expr {$centre + $gap / 2}]
      set jumper_x0 [expr {$stop - $strap}]
      set jumper_x1 [expr {$resume + $strap}]
    }
    odb::dbSBox_create $swire $topmetal1 $x $y0 $stop $y1 STRIPE
    odb::dbSBox_create $swire $metal5 $jumper_x0 [expr {$middle_y - $jumper / 2}] $jumper_x1 [expr {$middle_y + $jumper / 2}] STRIPE
    set x $resume
  }
  odb::dbSBox_create $swire $topmetal1 $x $y0 [expr {[[$block getDieArea] xMax] - $trunk_clear}] $y1 STRIPE
}

# NORTH STRIP METAL5 STRAPS
draw_metal5_straps 4.0 10 0.0 $die_width [expr {$core_top / double($dbu)}] $die_height

# JOINS TO THE PARTITIONS' EDGE STRAPS
# Each tap strap joins the outermost TopMetal1 edge strap of the partition beside it (VDD to the west, VSS
# to the east), which is a pin of the partition. Bridges of 20 um every 40 um, centred on the tap height,
# run from the edge strap's inner side over the tap strap; a join along the full height would be 44 um
# wide, over TopMetal1's 30 um without slits.
set middle [expr {$die_top / 2}]
set bridge [expr {20 * $dbu}]
set bridge_pitch [expr {40 * $dbu}]
set edge_strap [expr {30 * $dbu}]
set bridges 0
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach inst $cores {
    set box [$inst getBBox]
    if {$net eq "VDD"} {
      set x0 [expr {[$box xMax] - $edge_strap}]
      set x1 [expr {[$box xMax] + $half_channel - $gap / 2}]
    } else {
      set x0 [expr {[$box xMin] - $half_channel + $gap / 2}]
      set x1 [expr {[$box xMin] + $edge_strap}]
    }
    set y [expr {$middle - $bridge / 2 - (($middle - $bridge / 2 - [$box yMin]) / $bridge_pitch) * $bridge_pitch}]
    for {} {$y + $bridge <= [$box yMax]} {incr y $bridge_pitch} {
      odb::dbSBox_create $swire $topmetal1 $x0 $y $x1 [expr {$y + $bridge}] STRIPE
      incr bridges
    }
  }
}
puts "bridges $bridges"

# STUBS TO THE PARTITIONS
# A Metal5 stub runs from the tap strap of its net to each partition supply pin on the other edge strap (VDD
# on west edges, VSS on east edges), 1 um into the pin. No stub lies within 25 um of the tap height: a source
# there fed the stub under it through its via and overran the 4 um pin (454% of the density limit, run L).
set overlap [expr {1 * $dbu}]
set keep_out [expr {25 * $dbu}]
set stubs 0
foreach inst $cores {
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
        if {abs(($y0 + $y1) / 2 - $middle) < $keep_out} continue
        set west_edge [expr {[$shape xMin] == 0}]
        if {[$net getName] eq "VDD" && $west_edge} {
          set x0 [expr {[$box xMin] - $half_channel - $gap / 2 - $strap}]
          set x1 [expr {[$box xMin] + $overlap}]
        } elseif {[$net getName] eq "VSS" && !$west_edge} {
          set x0 [expr {[$box xMax] - $overlap}]
          set x1 [expr {[$box xMax] + $half_channel + $gap / 2 + $strap}]
        } else {
          continue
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

# NO TOP VIAS OVER THE PARTITIONS
# The joins grid also puts 2 x 4 um TopVia1 arrays where the bridges cross the partitions' Metal5 edge pins,
# on the partitions' own vias there but off their cut grid: the merged cuts broke TopVia1 width and space
# (TV1.a, TV1.b) in the GDS, which the abstracts do not show. The bridges and stubs join the partitions' pins
# on their own layers, so every top via inside a partition's outline goes.
set over_cores 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach inst $cores {
        set box [$inst getBBox]
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin] &&
            [$sbox yMin] < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr over_cores
          break
        }
      }
    }
  }
}
puts "top vias removed over the partitions: $over_cores"

# SUPPLY TAPS
# Five TopMetal1 pins a rail, 20 um high, at mid height on the tap straps.
set tap_half [expr {10 * $dbu}]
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
