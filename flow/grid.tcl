# METAL5 STRAPS
# Draws Metal5 supply straps east to west between x0 and x1 (microns), one VDD and one VSS strap every
# pitch_rows rows from y0 to y1. pdngen cannot build them beside the Metal1 rails: in one pass with the
# rails, which run parallel to them, it takes every gap between two straps for a channel it cannot repair
# (PDN-0179), and in a pass of its own it drops every strap that a rail's via stack touches. Each strap is
# centred on a rail of its own net, so the other net's via stacks pass beside it. The rails' nets are
# counted from the lowest row and its orientation, since the partition's rows start one row above its
# edge. A later 'pdngen' on the existing shapes adds the vias.
proc draw_metal5_straps {width pitch_rows x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half [expr {round($width * $dbu / 2)}]
  set pitch [expr {$pitch_rows * $row_height}]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set left [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set bottom [expr {round($y0 * $dbu)}]
  set top [expr {round($y1 * $dbu)}]
  set lowest [lindex [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] 0]
  set base [lindex $lowest 1]
  if {[[lindex $lowest 0] getOrient] eq "R0"} {
    set vdd_parity 1
  } else {
    set vdd_parity 0
  }
  set first_vdd [expr {(($bottom + $half - $base) / $row_height + 1)}]
  if {$first_vdd % 2 != $vdd_parity} {
    incr first_vdd
  }
  foreach net {VDD VSS} offset {0 3} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set centre [expr {$base + ($first_vdd + $offset) * $row_height}]} {$centre + $half <= $top} {incr centre $pitch} {
      odb::dbSBox_create $swire $metal5 $left [expr {$centre - $half}] $right [expr {$centre + $half}] STRIPE
    }
  }
}
