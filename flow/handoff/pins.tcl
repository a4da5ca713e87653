read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN TABLE
# One row a pin shape: its port, direction, the edge that it lies on, its layer and its centre in um.
set out [open $::env(PINS_CSV) w]
puts $out "port,direction,edge,layer,x_um,y_um"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge ""
      set nearest ""
      foreach {side gap} $gaps {
        if {$nearest eq "" || $gap < $nearest} {
          set edge $side
          set nearest $gap
        }
      }
      # A supply tap inside the outline lies on the face, at no edge.
      if {$nearest > 50 * $dbu} {
        set edge face
      }
      puts $out [format "%s,%s,%s,%s,%.2f,%.2f" [$port getName] [string tolower [$port getIoType]] $edge \
        [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  error "no pin shapes in $::env(HANDOFF_DB)"
}
puts "pin shapes: $count"
