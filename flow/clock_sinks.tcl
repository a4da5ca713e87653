# FAR CLOCK SINKS
# The tree builder hangs some registers and clock gates straight on a branch buffer, up to 800 um away
# (partition run L: u_llr/history[0][31] 448 um from clkbuf_5_25_0_back_clk, 0.4 pF of wire, 575 ps of slew
# at the typical corner against 150). Each such sink further than reach microns from its driver gets a
# buffer of its own beside it. Leaf nets are left alone: their clusters are at most 60 um across.
proc buffer_far_sinks {reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach net [get_nets clknet_*] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set sinks {}
    foreach pin $loads {
      if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == [llength $loads]} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    foreach pin $sinks {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name clkfar_$count -net_name clkfar_$count \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr count
      }
    }
  }
  puts "far clock sinks buffered: $count"
}
