# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name tck -period 40.0 [get_ports tck]

# REGIONS
# Each region with its clock, the source of its clears and the instances that it holds. A flop belongs to
# the entry with the longest instance path that holds it. Every local synchroniser is cleared by the central
# one, which takes rst_n itself, and the TAP side takes trst_n.
set regions {
  central clk rst_n              {u_rst_sync}
  local   clk u_rst_sync         {u_north_rst_sync u_south_rst_sync u_west_rst_sync
                                  u_core0/u_rst_sync u_core1/u_rst_sync u_core2/u_rst_sync u_core3/u_rst_sync}
  north   clk u_north_rst_sync   {u_loader u_load_stage0 u_load_stage1 u_load_stage2 u_load_stage3 end_valid}
  south   clk u_south_rst_sync   {u_seq u_qpp u_xbar_even u_xbar_odd u_stop u_term u_output}
  west    clk u_west_rst_sync    {u_test/u_link_clk u_test/u_mbist scan_end_q}
  core0   clk u_core0/u_rst_sync {u_core0}
  core1   clk u_core1/u_rst_sync {u_core1}
  core2   clk u_core2/u_rst_sync {u_core2}
  core3   clk u_core3/u_rst_sync {u_core3}
  tck     tck trst_n             {u_test/u_tap u_test/u_link_tck}
}
set synchronisers {}
foreach {region clock source instances} $regions {
  dict set region_sources $region [list $clock $source]
  if {![llength [get_ports -quiet $source]]} {
    lappend synchronisers $source
  }
}

# INSTANCE PATHS
# Flat layouts keep the hierarchy in escaped names, with / or the synthesis separator . in them, so names are
# compared without escapes and with / throughout. A register is named after its signal, as in
# end_valid$_DFF_PN0_, scan_end_q[3]$_DFF_PN0_ or end_valid_reg.
proc plain {name} {
  string map {\\ "" . /} $name
}

proc within {path instance} {
  if {[string first $instance $path] != 0} {
    return 0
  }
  set rest [string range $path [string length $instance] end]
  regexp {^($|[/$\[]|_reg)} $rest
}

proc region_of {path} {
  set found ""
  set longest 0
  foreach {region clock source instances} $::regions {
    foreach instance $instances {
      if {[string length $instance] > $longest && [within $path $instance]} {
        set found [list $region $instance]
        set longest [string length $instance]
      }
    }
  }
  return $found
}

# A start point is a port or a register's clock pin. A synchroniser shows as the clock pin of its second
# stage, which is kept for the sense check.
proc source_of {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set cell [plain [get_full_name [get_cells -of_objects $pin]]]
  foreach synchroniser $::synchronisers {
    if {[within $cell $synchroniser/stage2]} {
      dict set ::second_stages $synchroniser [get_cells -of_objects $pin]
      return $synchroniser
    }
  }
  return $cell
}

# CLEAR PINS
# A clear that is constant without case analysis belongs to a flop without reset, which synthesis maps to a
# flop with its clear tied off, and is only counted. A clear held active is a fault.
set clears [all_registers -async_pins]
set failures {}
if {![llength $clears]} {
  lappend failures "no register of the netlist has a clear pin"
}
set constants [dict create]
foreach pin $clears {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "X"} {
    dict set constants [get_full_name $pin] $value
  }
  if {$value eq "0"} {
    lappend failures "[get_full_name $pin] is held at 0"
  }
}
set clocked [dict create]
foreach clock {clk tck} {
  foreach pin [all_registers -clock $clock -async_pins] {
    dict lappend clocked [get_full_name $pin] $clock
  }
}

# FUNCTIONAL PATH
# With test_mode at 0 every bypass passes its second stage, and the timer's constants stop the trace at the
# bypass's test input.
set_case_analysis 0 [get_ports test_mode]

# TRACE
# Each clear must reach exactly its region's source, through buffers, inverters and the cells of that
# synchroniser alone.
set buffers [dict create]
set tied_outside 0
set traced {}
set second_stages [dict create]
foreach {region clock source instances} $regions {
  dict set counts $region 0
  dict set tied_counts $region 0
  foreach instance $instances {
    dict set entries $instance 0
  }
}
foreach pin $clears {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set path [plain [get_full_name $cell]]
  set entry [region_of $path]
  if {[dict exists $constants $name]} {
    if {[dict get $constants $name] ne "1"} continue
    if {[llength $entry]} {
      dict incr tied_counts [lindex $entry 0]
    } else {
      incr tied_outside
    }
    continue
  }
  if {![llength $entry]} {
    lappend failures "$name is in no region"
    continue
  }
  lassign $entry region instance
  lassign [dict get $region_sources $region] clock source
  set clocks [expr {[dict exists $clocked $name] ? [dict get $clocked $name] : "none"}]
  if {$clocks ne $clock} {
    lappend failures "$name is clocked by [join $clocks " and "], region $region by $clock"
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "X"} {
    lappend failures "$name is held at $value with test_mode at 0"
    continue
  }
  set reached [lsort -unique [lmap start [get_fanin -to $pin -flat -startpoints_only] {source_of $start}]]
  if {![llength $reached]} {
    lappend failures "$name reaches no synchroniser, expected $source"
    continue
  }
  if {[llength $reached] > 1} {
    lappend failures "$name reaches [join $reached " and "], expected $source"
    continue
  }
  if {$reached ne $source} {
    if {$reached in $synchronisers} {
      lappend failures "$name reaches $reached, expected $source"
    } elseif {[llength [get_ports -quiet $reached]]} {
      lappend failures "$name reaches $reached without a synchroniser, expected $source"
    } else {
      lappend failures "$name reaches $reached, not a synchroniser, expected $source"
    }
    continue
  }
  set foreign {}
  foreach other [get_fanin -to $pin -flat -only_cells] {
    set other_path [plain [get_full_name $other]]
    if {$other_path eq "" || $other_path eq $path || [within $other_path $source]} continue
    set type [get_property $other ref_name]
    if {![dict exists $buffers $type]} {
      set lib_cell [get_lib_cells -quiet -of_objects $other]
      dict set buffers $type [expr {[llength $lib_cell] &&
                                    ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    if {![dict get $buffers $type]} {
      lappend foreign "$other_path ($type)"
    }
  }
  if {[llength $foreign]} {
    lappend failures "$name passes [join $foreign ", "] on its way from $source"
    continue
  }
  dict incr counts $region
  dict incr entries $instance
  lappend traced $pin $source
}

# SENSE
# Each traced clear must follow its source, not its inverse: every source is held at 0 and then at 1.
set levels [dict create]
foreach value {0 1} {
  set held {}
  foreach source [lsort -unique [dict values $traced]] {
    if {[llength [get_ports -quiet $source]]} {
      lappend held [get_ports $source] $value
      continue
    }
    foreach output [get_pins -of_objects [dict get $second_stages $source] -filter "direction == output"] {
      lappend held $output [expr {[string match *_N [get_property $output lib_pin_name]] ? !$value : $value}]
    }
  }
  foreach {object level} $held {
    set_case_analysis $level $object
  }
  foreach {pin source} $traced {
    dict lappend levels $pin [sta::pin_sim_logic_value $pin]
  }
  foreach {object level} $held {
    unset_case_analysis $object
  }
}
foreach {pin source} $traced {
  if {[dict get $levels $pin] ne {0 1}} {
    lappend failures "[get_full_name $pin] is at [join [dict get $levels $pin] " and "] with $source at 0 and 1"
  }
}

# COUNTS
# Every region and every instance of the table must hold at least one clear, so that a renamed instance or
# an empty netlist cannot pass.
foreach {region clock source instances} $regions {
  if {[dict get $counts $region] == 0} {
    lappend failures "region $region has no clear from $source"
  }
  foreach instance $instances {
    if {[dict get $entries $instance] == 0} {
      lappend failures "$instance of region $region holds no clear from $source"
    }
  }
  puts "RESETS REGION $region $source [dict get $counts $region] [dict get $tied_counts $region]"
}
set file [open $::env(REPORT).failed w]
foreach failure $failures {
  puts $file $failure
}
close $file
puts "RESETS CLEARS [llength $clears]"
puts "RESETS TIED OUTSIDE $tied_outside"
puts "RESETS FAILED [llength $failures]"
puts "RESETS DONE"
