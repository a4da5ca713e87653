# REGIONS
# The legaliser keeps a region for its group's cells and moves any other cell out of it, to the nearest free
# site outside, which can lie far off: on top run X a clock driver for four chain-end flops at the west edge
# went 1.38 mm into the north strip, and the flops' clock came 1.6 ns early. A cell that the tree builder
# or the resizer puts inside a region joins the region's group before each legalisation.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      lappend regions [list $box [lindex $groups 0]]
    }
  }
  if {![llength $regions]} {
    return 0
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach entry $regions {
      lassign $entry box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to their region's group: $joined"
  return $joined
}
