set_thread_count 8
read_db build/flow/chdec_cluster/2_pdn.odb
source flow/libraries.tcl
source flow/macro_diodes.tcl
source flow/regions.tcl
read_sdc constraints/chdec_cluster.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CHANNEL MOUTHS
# Each channel between the partitions ends in the strips in a mouth that its wires, its feedthrough buffers
# and their diodes fill. On top run Z4 the placer put u_xbar_odd's cells at the south mouth of the middle
# channel too, and every late violation of the detailed route lay there (96 of 96 at iteration 9, then 57
# minutes in all). Soft blockages keep the placer's logic out of each mouth; the legaliser, which ignores
# them, still puts the feedthrough buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set mouth_half [expr {round(60 * $dbu)}]
set mouth_depth [expr {round(80 * $dbu)}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x [expr {([$west xMax] + [$east xMin]) / 2}]
  foreach {low high} [list [expr {[$west yMin] - $mouth_depth}] [$west yMin] [$west yMax] [expr {[$west yMax] + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [expr {$x - $mouth_half}] $low [expr {$x + $mouth_half}] $high]
    $blockage setSoft
  }
}
puts "channel mouth blockages: [llength [$block getBlockages]]"

# PARTITION INPUT DIODES
# Held in the rows outside the partitions' pin edges before the placer fills them.
macro_diodes::insert_inputs macro_diode

# GLOBAL PLACEMENT
# The strips hold few cells for their area, which the crossbars' wires set, so the density target keeps
# each unit together near its pins instead of spreading it over the strip.
global_placement -timing_driven -density 0.55

# STRIP SPLIT
# The placer does not see that the partitions block every layer, and it splits the sequencer and the
# termination unit between the strips. Every cell that the first pass put in the north strip is held there,
# save those of the units that belong south, the north strip is emptied of rows, and the rest is placed
# again, so that only the handshakes between the loader and the other units cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set core_top [expr {max($core_top, [[$inst getBBox] yMax])}]
  }
}
set held {}
set south_units {u_seq u_qpp u_xbar_even u_xbar_odd u_stop u_term u_output u_test u_south_rst_sync u_west_rst_sync}
# The loader and its register stages belong north whatever the first pass chose: on top run V it put 401 of
# u_load_stage0's cells south, whose wires then went round core 0 to its ld_ pins, and global route
# overflowed. They are held in the north strip for the second pass.
# The central reset synchroniser is held north too, beside the rst_n pin and five of its seven loads (the
# partitions' rst_n pins and the north synchroniser). On top run Z3 it stood in the south strip, 0.9 mm from
# the west end, and its tree wound through four channels to u_core0/rst_n: 8.6 ns, -2.0 ns at global route.
set north_units {u_loader u_load_stage0 u_load_stage1 u_load_stage2 u_load_stage3 u_north_rst_sync u_rst_sync}
set die [$block getDieArea]
set north_middle [expr {($core_top + [$die yMax]) / 2}]
set north_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [split [$inst getName] /] 0] in $north_units} {
    if {[lindex [$inst getLocation] 1] < $core_top} {
      $inst setLocation [lindex [$inst getLocation] 0] $north_middle
    }
    lappend north_cells $inst
    continue
  }
  if {[lindex [$inst getLocation] 1] < $core_top} continue
  if {[lindex [split [$inst getName] /] 0] in $south_units} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}

# NORTH UNITS
# A cell of the north units that the first pass put south goes, before the second pass, to the middle of
# its neighbours in the north strip (cells there and the partitions' north pins), ten times over so that
# chains of such cells follow; the legaliser spreads them. A third placement pass with every other cell
# held, tried first, stopped at its first step (GPL-0304) with any initial density penalty.
set north_floor [expr {$core_top - round(5 * $dbu)}]
set north_low [expr {$core_top + round(5 * $dbu)}]
set north_high [expr {[$die yMax] - round(5 * $dbu)}]
set stray {}
foreach inst $north_cells {
  if {[lindex [$inst getLocation] 1] == $north_middle} {
    lappend stray $inst
  }
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $stray {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [$other getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $north_floor} continue
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {min(max($ys / $count, $north_low), $north_high)}]
    }
  }
}
puts "north unit cells brought north: [llength $stray]"
foreach inst $north_cells {
  $inst setPlacementStatus FIRM
}

# The north rows are taken away for the second pass and then made again as they were, since a blockage
# would also shrink the TAP region in the placer's sums.
set north_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $core_top} {
    lappend north_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
# This pass stops at 12% overflow. On top runs V and W its overflow stayed at 10.5 to 11% from about
# iteration 600 while the density penalty grew by 30 decades, which scattered the south units (their wire
# length 3.1 m at iteration 500, 8.1 m at the end, and global route overflowed); on run U it ended at
# iteration 487 under the default 10%. We did not find which cells hold that overflow.
global_placement -timing_driven -density 0.55 -overflow 0.12
foreach row $north_rows {
  odb::dbRow_create $block {*}$row
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $north_cells {
  $inst setPlacementStatus PLACED
}

# LOCAL RESET SYNCHRONISERS
# The north and south strips' synchronisers stand at the middle of their strips, so that each region's reset
# tree reaches both ends in the same time; the west one stays beside the test logic. The central one stands
# between the rst_n pin and the north synchroniser.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set core_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set core_bottom [expr {min($core_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach inst [$block getInsts] {
  switch -glob -- [$inst getName] {
    u_north_rst_sync/* { $inst setLocation $middle [expr {($core_top + [$die yMax]) / 2}] }
    u_rst_sync/* { $inst setLocation $middle [expr {[$die yMax] - round(25 * $dbu)}] }
    u_south_rst_sync/* { $inst setLocation $middle [expr {([$die yMin] + $core_bottom) / 2}] }
  }
}
write_db build/flow/chdec_cluster/3_1_global_place.odb

# SCAN CHAINS
source flow/chdec_cluster/scan_chains.tcl

source flow/ties.tcl

# PORT BUFFERS
# Each port but the clocks gets a buffer of its own, after the chains have taken their scan_out ports, so
# that no port meets a register or a partition pin directly (on run Y, scan_in[0] to scan_in[3] and
# m_axis_tready met them once their paths took no repair).
buffer_ports

# OUTPUT REGISTERS
# The west pins lie in the TAP region, which the legaliser keeps for the TAP's group: on top run L it moved
# their port buffers 1.3 mm into the north strip, and ctl_error's path ran there and back through a channel.
# Those buffers join the group. An output port's register more than 300 um from its port buffer then moves
# beside it if it drives that buffer alone, joining the group too where that is inside the region, so that
# the budget outside the cluster is spent on the pin's wire alone; the path into the register has a whole
# period.
set tap_group [$block findGroup tap]
set tap_box [lindex [[$block findRegion tap] getBoundaries] 0]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc in_box {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}
set grouped 0
set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set buffer [net_driver [$port getNet]]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  lassign [$buffer getLocation] x y
  if {[in_box $tap_box $x $y] && [$buffer getGroup] eq "NULL"} {
    $tap_group addInst $buffer
    incr grouped
  }
  set register_net [[$buffer findITerm A] getNet]
  set register [net_driver $register_net]
  if {$register eq "NULL" || [[$register getMaster] findMTerm CLK] eq "NULL"} continue
  # A register that also feeds logic, such as a scan chain's last functional flop, stays.
  if {[llength [$register_net getITerms]] != 2 || [llength [$register_net getBTerms]] != 0} continue
  lassign [$register getLocation] register_x register_y
  if {abs($x - $register_x) + abs($y - $register_y) > 300 * $dbu} {
    $register setLocation $x $y
    if {[in_box $tap_box $x $y] && [$register getGroup] eq "NULL"} {
      $tap_group addInst $register
    }
    incr moved
  }
}
puts "output buffers joined to the TAP group: $grouped"
puts "output registers moved beside their ports: $moved"

# REPAIR
# Slew and capacitance keep a margin for the routed wires: on run L the routed strips broke both limits on
# nets that placement had repaired (424 fF at fanout17193/X).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1500
repair_timing -setup -setup_margin 0.0 -skip_pin_swap

source flow/chdec_cluster/feedthrough.tcl

# LEGALISATION
macro_diodes::insert_loads macro_diode
join_regions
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
write_db build/flow/chdec_cluster/3_place.odb
