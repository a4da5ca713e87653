# TIE CELLS
# Synthesis shares one tie cell among every flop without a reset, so a tie net can reach over a thousand
# RESET_B pins across the block. Each tie net is split by place into nets of at most eight loads, each with a
# tie cell of its own at its loads' centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_loads 8
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach load [$net getITerms] {
      # Macro pin diodes follow their pins' new nets later
      if {$load eq $iterm || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $load $x $y]
    }
    if {[llength $loads] <= $tie_loads} continue
    # Bands 40 um high, walked east and west in turn.
    set band [expr {round(40 * $dbu)}]
    set keyed {}
    foreach load $loads {
      lassign $load pin x y
      set row [expr {$y / $band}]
      lappend keyed [list $pin [expr {$row % 2 ? -$x : $x}] $row $x $y]
    }
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    # A group never spans two bands, so that no tie net reaches across a partition.
    set groups {}
    set group {}
    foreach entry $keyed {
      if {[llength $group] == $tie_loads || ([llength $group] && [lindex $group end 2] != [lindex $entry 2])} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    foreach group $groups first [lsearch -all $groups *] {
      if {$first == 0} {
        set tie $inst
        set tie_net $net
      } else {
        set name "tie_split_$tie_count"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [[$iterm getMTerm] getName]] connect $tie_net
        incr tie_count
      }
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry pin key row x y
        if {$tie_net ne $net} {
          $pin disconnect
          $pin connect $tie_net
        }
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }
}
puts "tie cells added: $tie_count"
