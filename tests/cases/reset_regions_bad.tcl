# LIBRARIES AND NETLISTS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design chdec_cluster

# MOVED PINS
# The first flop of an instance whose clear is not constant, found by query.
set clears [all_registers -async_pins]
proc first_clear {instance {outside ""}} {
  foreach pin $::clears {
    set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[string first $instance/ $cell] != 0} continue
    if {$outside ne "" && [string first $outside/ $cell] == 0} continue
    if {[sta::pin_sim_logic_value $pin] eq "X"} {
      return $pin
    }
  }
  error "no flop in $instance has a working clear"
}

# NETLIST TEXT
# Each copy differs from its netlist in one pin's connection. Flat layouts write a cell's name escaped, so
# it is looked up in both forms.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc statement {text name} {
  set escaped [regsub -all {\W} $name {\\&}]
  if {![regexp -indices "\n\[ \t\]*\\w+\[ \t\]+(\\\\$escaped |$escaped)\[ \t\]*\\(" $text found]} {
    error "no cell $name in the netlist"
  }
  list [lindex $found 0] [string first ";" $text [lindex $found 0]]
}

# Where the pin's net stands in the text, between its brackets.
proc connection {text name pin} {
  lassign [statement $text $name] start end
  if {![regexp -indices -start $start "\\.$pin\\((\[^)\]*)\\)" $text -> found] || [lindex $found 1] > $end} {
    error "cell $name has no pin $pin"
  }
  list {*}$found
}

proc move {text name pin net} {
  lassign [connection $text $name $pin] first last
  string replace $text $first $last $net
}

proc net_of {text name pin} {
  lassign [connection $text $name $pin] first last
  string range $text $first $last
}

proc write_copy {name text} {
  set file [open $::env(OUT)/$name.v w]
  puts -nonewline $file $text
  close $file
}

proc cell_of {pin {prefix ""}} {
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  string range $name [string length $prefix] end
}

# FAULTS
# Each copy moves one clear pin: a core flop's onto the partition's rst_n pin, which carries the central
# synchroniser's output, a south-strip flop's onto the north strip's tree, a TAP flop's onto the west end's
# tree and a loader flop's onto rst_n itself.
set part_text [read_text $::env(PART_NETLIST)]
set top_text [read_text $::env(TOP_NETLIST)]

set victim [first_clear u_core0 u_core0/u_rst_sync]
set pin [get_property $victim lib_pin_name]
write_copy core_central [move $part_text [cell_of $victim u_core0/] $pin rst_n]
puts "FAULT core_central [cell_of $victim u_core0/]/$pin in every core"

set victim [first_clear u_seq]
set donor [first_clear u_loader]
set pin [get_property $victim lib_pin_name]
set net [net_of $top_text [cell_of $donor] [get_property $donor lib_pin_name]]
write_copy south_north [move $top_text [cell_of $victim] $pin $net]
puts "FAULT south_north [get_full_name $victim]"

set victim [first_clear u_test/u_tap]
set donor [first_clear u_test/u_mbist]
set pin [get_property $victim lib_pin_name]
set net [net_of $top_text [cell_of $donor] [get_property $donor lib_pin_name]]
write_copy tck_west [move $top_text [cell_of $victim] $pin $net]
puts "FAULT tck_west [get_full_name $victim]"

set victim [first_clear u_loader]
set pin [get_property $victim lib_pin_name]
write_copy north_rst_n [move $top_text [cell_of $victim] $pin rst_n]
puts "FAULT north_rst_n [get_full_name $victim]"
