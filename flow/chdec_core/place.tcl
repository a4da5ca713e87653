set_thread_count 4
read_db build/flow/chdec_core/2_pdn.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
read_sdc constraints/chdec_core.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
# Timing-driven against both corners, with the sign-off derates and uncertainty already in the SDC.
# CHANNEL BLOCKAGES
# Below the a priori memories only the band next to their pin rows takes cells, where the wrappers' and
# collars' registers sit. Logic placed lower down reaches the units north of the memories over them, where
# only Metal5 is free, and the horizontal wires to the window need the rest of the channel.
# The band is six rows deep, below the two rows that the memories' halo takes. With three, the memories'
# input diodes took 11% of it on run T11 (827 um2 beside 6,800 of cells), the placer moved the wrappers'
# registers, tie cells and port buffers out to the window, 370 nets crossed the channel's mouth after the
# tree where run T10 had 210, and global route kept 4,805 overflows. With four (run T12) the band held them
# at placement, 156 nets crossing, but the tree's hold and repair buffers filled it to 99%, the legaliser
# put the rest in the window, 323 nets crossed, and 3,317 overflows stayed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ap_*_ram/* [$inst getName]]} {
    set box [$inst getBBox]
    set band_bottom [expr {[$box yMin] - 8 * $row_height}]
    odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] $band_bottom
  }
}

# MEMORY INPUT DIODES
# Held in the rows under the memories' pin rows before the placer fills them.
macro_diodes::insert_inputs macro_diode

global_placement -timing_driven -routability_driven -density 0.60
write_db build/flow/chdec_core/3_1_global_place.odb

# SCAN CHAINS
source flow/scan_chains.tcl

# PORT BUFFERS
buffer_ports

# TIE CELLS
# Synthesis shares one tie cell among every flop without a reset, over 1,600 RESET_B pins. Each tie net is
# split by place into nets of at most eight loads, each with a tie cell of its own at its loads' centre.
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
    for {set first 0} {$first < [llength $keyed]} {incr first $tie_loads} {
      set group [lrange $keyed $first [expr {$first + $tie_loads - 1}]]
      if {$first == 0} {
        set tie $inst
        set tie_net $net
      } else {
        set name "tie_split_$tie_count"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block $name]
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

# REPAIR
# Slew and capacitance keep a margin for the routed wires, which on run R came out long enough round the
# forward metric memories to break both at sign-off.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

# LEGALISATION
macro_diodes::insert_loads macro_diode
detailed_placement
macro_diodes::prune macro_diode
macro_diodes::report macro_diode
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
write_db build/flow/chdec_core/3_place.odb
