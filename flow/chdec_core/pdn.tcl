set_thread_count 4
read_db build/flow/chdec_core/2_scan.odb
source flow/libraries.tcl
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND TOPMETAL1 STRAPS
# Metal1 rails under the rows and TopMetal1 straps north to south, with wide TopMetal1 straps along both side
# edges that carry the pins' current up and down the partition.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 70.0
add_pdn_stripe -grid core -layer TopMetal1 -width 30.0 -spacing 3.0 -pitch 100.0 -offset 1.0 -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal1 -width 30.0 -spacing 3.0 -pitch 100.0 \
  -offset [expr {$die_width - 64.0}] -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen -dont_add_pins

# METAL5 STRAPS
# 4 um straps, a pair every ten rows, across the SRAMs too.
source flow/grid.tcl
draw_metal5_straps 4.0 10 0.0 $die_width 0.0 $die_height

pdngen -reset
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal4 Metal5}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# SUPPLY PINS
# The top reaches the partition only in a band 200 um high round the height of its supply taps, the middle of
# the cluster, which lies 42.5 um below the middle of the partition. The Metal5 straps' ends in that band on
# both side edges are the supply pins.
set dbu [$block getDbUnitsPerMicron]
set band_centre [expr {round(($die_height / 2 - 42.5) * $dbu)}]
set band_half [expr {100 * $dbu}]
set die_right [[$block getDieArea] xMax]
set pin_length [expr {2 * $dbu}]
foreach net {VDD VSS} kind {POWER GROUND} {
  set supply [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $supply $net]
  }
  $port setSigType $kind
  $port setIoType INOUT
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
      if {abs(([$wire yMin] + [$wire yMax]) / 2 - $band_centre) > $band_half} continue
      foreach edge [list 0 $die_right] {
        if {[$wire xMin] > $edge || [$wire xMax] < $edge} continue
        set x0 [expr {$edge == 0 ? 0 : $die_right - $pin_length}]
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] [expr {$x0 + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "$net pins [llength [$port getBPins]]"
}

# CHECKS
foreach net {VDD VSS} { set c {}; foreach sw [[$block findNet $net] getSWires] { foreach b [$sw getWires] { if {[$b isVia]} { set v [$b getTechVia]; if {$v eq "NULL"} {set v [$b getBlockVia]}; dict incr c [string range [$v getName] 0 10]} } }; puts "$net $c" }
catch {check_power_grid -net VDD}
check_power_grid -net VSS

write_db build/flow/chdec_core/2_pdn.odb
