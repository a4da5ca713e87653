set_thread_count 8
read_db build/flow/chdec_cluster/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "chdec_core"} {
    set core([$inst getName]) $inst
  }
}
if {[lsort [array names core]] ne {u_core0 u_core1 u_core2 u_core3}} {
  error "expected the partitions u_core0 to u_core3, found [lsort [array names core]]"
}
set master [$core(u_core0) getMaster]
set core_width [expr {[$master getWidth] / double($dbu)}]
set core_height [expr {[$master getHeight] / double($dbu)}]

# OUTLINE
# Four partitions in a row with 30 um channels, a 120 um loader strip to the north and a 300 um strip to the
# south for the sequencer, crossbars, output and test logic. The south strip is sized by the measured cut at
# the middle channel, about 850 wires, against about 1,100 free Metal3 and Metal5 tracks, and the north strip
# by the wires that gather at the channels' north mouths. The ends take up what the 4.5 to 1 outline leaves.
set channel 30.0
set north_strip 120.0
set south_strip 300.0
set site 0.48
set row 3.78
set die_height [expr {$row * round(($core_height + $north_strip + $south_strip) / $row)}]
set die_width [expr {$site * round(4.5 * $die_height / $site)}]
set end [expr {$site * round(($die_width - 4 * $core_width - 3 * $channel) / 2 / $site)}]
puts [format "outline %.2f x %.2f um, ends %.2f um" $die_width $die_height $end]
# Rows stop one row short of the north and south edges, so that no rail or strap reaches past the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row $die_width [expr {$die_height - $row}]] -site CoreSite

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/libraries.tcl
read_sdc constraints/chdec_cluster.sdc

# SYNTHESIS BUFFERS
remove_buffers

# PARTITION PLACES
# West to east, upright, so that each nbe_ pin meets its neighbour's nbw_ pin straight across the channel.
set core_y [expr {$row * round($south_strip / $row)}]
foreach index {0 1 2 3} {
  set x [expr {$end + $index * ($core_width + $channel)}]
  place_macro -macro_name [$core(u_core$index) getName] -location [list $x $core_y] -orientation R0 -exact
  $core(u_core$index) setPlacementStatus FIRM
}

# ROWS
# Rows stay in the strips and the ends only; the channels carry the grid and the neighbour wires. One row
# stays empty next to each partition, since pdngen drops a rail that touches a partition's edge.
cut_rows -halo_width_x $channel -halo_width_y $row

# TEST LOGIC REGION
# The TAP, its tck side of the MBIST handshake and the partitions' chain-end flops sit at the west end of the
# south strip, by the TAP and scan pins.
set tap_region [odb::dbRegion_create $block tap]
odb::dbBox_create $tap_region 0 0 [expr {round(400 * $dbu)}] [expr {round($core_y * $dbu)}]
set tap_group [odb::dbGroup_create $tap_region tap]
foreach inst [$block getInsts] {
  if {[string match u_test/u_tap/* [$inst getName]] || [string match u_test/u_link_tck/* [$inst getName]] ||
      [string match scan_end_q* [$inst getName]]} {
    $tap_group addInst $inst
  }
}
puts "TAP region holds [llength [$tap_group getInsts]] cells"

# END ROWS
# The ends beside the partitions carry wires between the strips and take no cells. Their rows are removed
# instead of blocked, since the placer takes a blockage's area from every region, the TAP's too.
set east_end [expr {$end + 4 * $core_width + 3 * $channel}]
set core_top [expr {$core_y + $core_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($core_y * $dbu) && [$box yMax] <= round($core_top * $dbu) &&
      ([$box xMax] <= round($end * $dbu) || [$box xMin] >= round($east_end * $dbu))} {
    odb::dbRow_destroy $row
  }
}

# PINS
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The LLR stream enters north and the decoded stream leaves south, both over the middle two partitions;
# clock and reset enter north in the middle channel; flags, TAP and scan stand on the west edge.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region top:[expr {$middle - 900}]-[expr {$middle - 60}]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$middle - 15}]-[expr {$middle + 15}]
set_io_pin_constraint -pin_names [port_names m_axis_*] -region bottom:[expr {$middle - 500}]-[expr {$middle + 500}]
set west_pins [concat [port_names ctl_*] tck tms tdi tdo trst_n test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $west_pins -region left:10-[expr {$core_y - 10}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db build/flow/chdec_cluster/2_floorplan.odb
