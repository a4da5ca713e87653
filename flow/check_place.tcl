set_thread_count 4
read_db $::env(CHECK_DB)
source flow/libraries.tcl
# A constraint that matches nothing shows only as an STA warning in the log, which flow.mk rejects.
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# check_setup lists each unconstrained endpoint, unclocked register and loop above. An asynchronous input
# that a set_max_delay bounds needs no port delay, so missing port delays alone do not count.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unconstrained or unclocked logic"
}

# MACROS
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] is rotated ([$inst getOrient])"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
# PARTITION CHANNELS
# Partitions that stand side by side in a row leave channels of at most 30 um between them.
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "chdec_core"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set channel_limit [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {$gap > $channel_limit} {
    lappend failures "channel between [$west getName] and [$east getName] is [expr {$gap / double([$block getDbUnitsPerMicron])}] um wide, over 30 um"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] failures in [file tail $::env(CHECK_DB)]"
}
puts "CHECK PASS [file tail $::env(CHECK_DB)]: constraints, [llength $macros] macros, [llength $partitions] partitions, supplies"
