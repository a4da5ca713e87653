set_thread_count 4
read_db build/flow/chdec_core/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# 3,489 sites by 336 rows: placed and repaired standard cells fill 52% of the area outside the SRAMs, and
# four partitions with the top's strips and channels make the 4.5:1 cluster.
set die_width 1674.72
set die_height 1270.08
# The rows stop one row short of the north and south edges, so that the rails there and their via stacks to
# TopMetal1 stay inside the die, and with them the partition's obstruction.
set row 3.78
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row $die_width [expr {$die_height - $row}]] -site CoreSite

# TRACKS
# Signal layers share one grid that matches the cells' pins, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/libraries.tcl
read_sdc constraints/chdec_core.sdc

# SYNTHESIS BUFFERS
# ABC leaves a buffer on most nets; placement repairs what the layout needs instead.
remove_buffers

# SRAMS
# Each SRAM is found by its wrapper's instance name. Every SRAM pin row is on its south edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory([lindex [split [$inst getName] /] 0]) $inst
  }
}
foreach name {u_ap_even_ram u_ap_odd_ram u_fm0_ram u_fm1_ram u_llr_ram} {
  set width($name) [expr {[[$memory($name) getMaster] getWidth] / double($dbu)}]
  set height($name) [expr {[[$memory($name) getMaster] getHeight] / double($dbu)}]
}
set site 0.48
set pin_channel [expr {21 * $row}]

# The a priori memories stand in the south corners, pins down over a 79.4 um channel, with the control pin
# window between them. Flush with the side edges, they leave no strip of cells stranded beside them.
set ap_y $pin_channel
place_macro -macro_name [$memory(u_ap_even_ram) getName] -location [list 0.0 $ap_y] -orientation R0
set ap_odd_x [expr {$site * floor(($die_width - $width(u_ap_odd_ram)) / $site)}]
place_macro -macro_name [$memory(u_ap_odd_ram) getName] -location [list $ap_odd_x $ap_y] -orientation R0

# The LLR memory stands on the north edge, centred, with its pins down towards the LLR unit.
set centre_x [expr {$site * round(($die_width - $width(u_llr_ram)) / 2 / $site)}]
set llr_y [expr {$row * floor(($die_height - $row - $height(u_llr_ram)) / $row)}]
place_macro -macro_name [$memory(u_llr_ram) getName] -location [list $centre_x $llr_y] -orientation R0

# FM0 (pins down) and FM1 (mirrored, pins up) stand back to back in the middle, with equal logic bands above
# and below the pair. A row between them keeps their Metal2 apart: abutted, the SRAMs' own Metal2 shapes 25 nm
# inside each outline stood 0.05 um apart (M2.b, 1,288 markers a partition in the top's DRC of run I).
set band_bottom [expr {$ap_y + $height(u_ap_even_ram)}]
set band_top $llr_y
set pair_height [expr {$height(u_fm0_ram) + $row + $height(u_fm1_ram)}]
set fm0_y [expr {$row * round(($band_bottom + ($band_top - $band_bottom - $pair_height) / 2) / $row)}]
set fm1_y [expr {$fm0_y + $height(u_fm0_ram) + $row}]
place_macro -macro_name [$memory(u_fm0_ram) getName] -location [list $centre_x $fm0_y] -orientation R0
place_macro -macro_name [$memory(u_fm1_ram) getName] -location [list $centre_x $fm1_y] -orientation MX
foreach name [array names memory] {
  $memory($name) setPlacementStatus FIRM
}

# ROWS
# A 5 um keep-out round every SRAM holds cells off their pins and supply straps.
cut_rows -halo_width_x 5 -halo_width_y 5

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

# Neighbour metrics face each other across the channels: bit i of nbe_ on the east edge sits at the height of
# bit i of nbw_ on the west edge, centred on the forward metric memories. Each pin is 0.8 um deep, so that its
# Metal3 shape alone meets the layer's minimum area.
set neighbour_pitch [expr {3 * 0.42}]
set neighbour_y [expr {$fm1_y - [llength [port_names nbw_*]] / 2 * $neighbour_pitch}]
foreach west [concat nbw_alpha_valid [port_names {nbw_alpha\[*}] nbw_beta_valid [port_names {nbw_beta\[*}]] {
  set east [string map {nbw_ nbe_} $west]
  place_pin -pin_name $west -layer Metal3 -location [list 0 $neighbour_y] -pin_size {0.8 0.2} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $neighbour_y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
  set neighbour_y [expr {$neighbour_y + $neighbour_pitch}]
}

# The loader's pins stand on the north edge west of the LLR memory; clock and reset east of it.
set_io_pin_constraint -pin_names [port_names ld_*] -region top:[expr {$centre_x - 160}]-[expr {$centre_x - 10}]
set llr_east [expr {$centre_x + $width(u_llr_ram)}]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$llr_east + 10}]-[expr {$llr_east + 30}]

# Memory requests stand under their own memory; control, data, MBIST and scan go through the window.
set ap_even_east $width(u_ap_even_ram)
set ap_odd_east [expr {$ap_odd_x + $width(u_ap_odd_ram)}]
set_io_pin_constraint -pin_names [port_names apm_even_*] -region bottom:20-[expr {$ap_even_east - 20}]
set_io_pin_constraint -pin_names [port_names apm_odd_*] -region bottom:[expr {$ap_odd_x + 20}]-[expr {$ap_odd_east - 20}]
set window_pins [concat [port_names apd_*] [port_names seq_*] [port_names cfg_*] [port_names bist_*] \
  test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $window_pins -region bottom:[expr {$ap_even_east + 10}]-[expr {$ap_odd_x - 10}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db build/flow/chdec_core/2_floorplan.odb
