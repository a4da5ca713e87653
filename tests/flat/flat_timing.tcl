# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# PARASITICS
set parts [get_cells -quiet -filter "ref_name == $::env(PART)" *]
if {![llength $parts]} {
  error "$::env(TOP) holds no instance of $::env(PART)"
}
read_spef $::env(TOP_SPEF)
foreach part $parts {
  read_spef -path [get_full_name $part] $::env(PART_SPEF)
}
puts "FLAT PARTS [llength $parts]"

# CONSTRAINTS
# The mode and corner reach the SDC as they do in sign-off, with the tree built and clocks propagated.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
set ::clock_tree_built 1
# EXCEPTIONS AT PARTITION PINS
# The top's SDC names the partitions' pins as endpoints, as their views make them. Flat, such a pin is
# hierarchical and ends no path, so a false path to it matches nothing; it is applied through the pin.
rename set_false_path sdc_set_false_path
set ::through_partition_pins 0
proc set_false_path {args} {
  set index [lsearch -exact $args -to]
  if {$index >= 0} {
    set objects [lindex $args [expr {$index + 1}]]
    set types [lsort -unique [lmap object $objects {
      if {[catch {sta::object_type $object} type]} { set type name }
      set type
    }]]
    if {$types eq "Pin"} {
      set pins $objects
      set hierarchical [llength [lsearch -all -exact [lmap pin $pins {get_property $pin is_hierarchical}] 1]]
      if {$hierarchical == [llength $pins]} {
        lset args $index -through
        incr ::through_partition_pins $hierarchical
      } elseif {$hierarchical} {
        error "set_false_path -to mixes partition and leaf pins"
      }
    }
  }
  # OpenSTA reads the caller's command as a list to name the SDC line, which {*} would break.
  eval [linsert $args 0 sdc_set_false_path]
}
# PORT REFERENCE
# The SDC counts port budgets from the register nearest the mean clock arrival. Flat, that mean would take in
# every partition flop (run Z5: a register inside u_core0, 0.9 ns before the top's), so each port delay
# counts from the reference register that the top's sign-off chose for this mode and corner.
set ::references [dict create]
foreach entry $::env(REFERENCES) {
  lassign [split $entry =] clock pin
  dict set ::references $clock $pin
}
set ::referenced 0
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      if {![catch {get_name $clock} name]} {
        set clock $name
      }
      if {![dict exists $::references $clock]} {
        error "no reference register of the top's sign-off for clock $clock"
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [dict get $::references $clock]]]
      if {[llength $pin] != 1} {
        error "reference register [dict get $::references $clock] is not in the flat netlist"
      }
      lset args [expr {$index + 1}] $pin
      incr ::referenced
    }
    eval [linsert $args 0 sdc_COMMAND]
  }]
}
source $::env(SDC)
puts "FLAT EXCEPTION PINS $::through_partition_pins"
puts "FLAT REFERENCED PORT DELAYS $::referenced"
dict for {clock pin} $::references {
  puts "FLAT REFERENCE $clock $pin"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation
set annotation [read [open $::env(REPORT).annotation]]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partly]} {
  error "report_parasitic_annotation gave no count"
}
# A driver whose net reaches no load has no wire to annotate, and is counted apart.
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "report_parasitic_annotation names $name, which the netlist lacks"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
                          ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr dangling
  }
}
puts "FLAT DANGLING $dangling"
puts "FLAT UNANNOTATED [expr {$none + $partly - $dangling}]"

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 3 \
  > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 3 \
  > $::env(REPORT).hold
puts "FLAT SETUP [format %.4f [worst_slack -max]]"
puts "FLAT HOLD [format %.4f [worst_slack -min]]"
# TDO AFTER THE FALLING EDGE
# The receiver samples tdo on the rising edge half a period after the launch, so tdo must follow the falling
# edge of tck at its port within TDO_LIMIT. The arrival counts from that edge, clock tree included.
if {[llength [get_ports -quiet tdo]]} {
  report_checks -to [get_ports tdo] -path_delay max -format full -digits 3 > $::env(REPORT).tdo
  set edge ""
  set arrival ""
  foreach line [split [read [open $::env(REPORT).tdo]] "\n"] {
    # OpenSTA names a clock launched on its falling edge with a quote (tck' rise edge).
    if {$edge eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock tck('?) \((rise|fall) edge\)} $line -> increment time inverted sense]} {
      set edge $time
      set launch [expr {$inverted eq "" ? $sense : ($sense eq "rise" ? "fall" : "rise")}]
    }
    if {$arrival eq "" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    }
  }
  if {$edge eq "" || $arrival eq ""} {
    error "no tck path to tdo in $::env(REPORT).tdo"
  }
  puts "FLAT TDO $launch [format %.4f [expr {$arrival - $edge}]]"
}
# SCAN CONTROL
# Every sign-off mode holds test_mode and scan_en constant, so their own paths are timed here, in the shift
# session with both pins free: at the 40 ns shift period and the tester's 20 ns budget, which is what the
# flow's four-period multicycle on them stands for. Only clk's registers count; the TAP's tck chain takes
# scan_en against tck, which this session does not model.
if {$::env(SIGNOFF_MODE) eq "shift" && [llength [get_ports -quiet {test_mode scan_en}]] == 2} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set worst ""
  foreach path [find_timing_paths -from [get_ports {test_mode scan_en}] -to [get_clocks clk] -path_delay max \
                  -group_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path from test_mode or scan_en to clk's registers with both free"
  }
  puts "FLAT SCAN_CONTROL [format %.4f [expr {$worst * 1e9}]]"
  report_checks -from [get_ports {test_mode scan_en}] -to [get_clocks clk] -path_delay max \
    -format full_clock_expanded -digits 3 > $::env(REPORT).scan_control
}
puts "FLAT DONE"
