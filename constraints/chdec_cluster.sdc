source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow reads this file without one and leaves test_mode and scan_en free at the
# functional period, so that shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period [dict get {flow 10.0 func 10.0 mbist 10.0 shift 40.0} $mode]

# CLOCK CLK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CLOCK TCK
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk tck}]
}

# CROSSINGS BETWEEN CLK AND TCK
# The two clocks are asynchronous and meet only in the MBIST start and status synchronisers. Each direction
# keeps a bound of one clk period, so that a synchroniser input never arrives a cycle late, and has no hold
# check, which has no meaning between unrelated clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODES
if {$mode in {func mbist}} {
  # Functional and MBIST operation run with scan off and every clock gate under its own enable.
  set_case_analysis 0 [get_ports test_mode]
  # Functional and MBIST operation never shift.
  set_case_analysis 0 [get_ports scan_en]
  # False path: the partitions' scan_in pins feed only scan inputs of flops whose scan enable is scan_en
  # (tests/scan_in), which holds them off here. The kit's scan flops check setup at their scan input
  # whatever the enable, so the partitions' views carry those checks into every mode; from the west pins to
  # the far partition they missed by 1.14 ns at top run X. Hold stays.
  set_false_path -setup -to [get_pins u_core*/scan_in[*]]
}
if {$mode eq "shift"} {
  # Scan shift holds the clock gates open and bypasses the reset synchronisers.
  set_case_analysis 1 [get_ports test_mode]
  # Every flop takes its scan input during shift.
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "flow"} {
  # The flow alone sees test_mode and scan_en free at the functional period. Both are static in func and
  # mbist and change at the 40 ns shift period in shift, so their paths get four periods for setup while
  # hold stays at the launch edge. Their fan-out reaches every register of the cluster, and at one period
  # its buffer tree alone misses by several ns. The bench checks the premise (tb/chdec_test_pin_check.sv).
  set_multicycle_path 4 -setup -from [get_ports {test_mode scan_en}]
  set_multicycle_path 3 -hold -from [get_ports {test_mode scan_en}]
  # Timed as clk inputs, both would also reach the TAP's tck flops across the clock crossing, whose bound
  # ignores the latency that their port budget counts from. No sign-off mode has those paths, since every
  # one holds both pins constant, so the flow leaves them out.
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks tck]
  # Multicycle: the partitions' scan_in pins feed only scan inputs (tests/scan_in), which take them in
  # shift alone, at the 40 ns period; the flow gives them four periods as it does test_mode and scan_en.
  set_multicycle_path 4 -setup -to [get_pins u_core*/scan_in[*]]
  set_multicycle_path 3 -hold -to [get_pins u_core*/scan_in[*]]
}
if {$mode eq "mbist"} {
  set bist_en_reg {}
  set nets [get_nets -of_objects [get_pins u_core*/bist_en]]
  while {[llength $nets]} {
    set drivers [get_pins -of_objects $nets -filter "direction == output"]
    set nets {}
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      } else {
        lappend bist_en_reg $cell
      }
    }
  }
  set bist_en_reg [lsort -unique $bist_en_reg]
  if {[llength $bist_en_reg] != 1} {
    error "the partitions' bist_en comes from [llength $bist_en_reg] cells past its buffers, expected the MBIST enable register"
  }
  # The MBIST enable register holds 1 for the whole of an MBIST run, which keeps the collars, the clock
  # gates and the wrappers' port selects in their MBIST state.
  set_case_analysis 1 [get_pins -of_objects $bist_en_reg -filter "name == Q"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]
set stream_in_budget [dict get {flow 4.0 func 4.0 mbist 4.0 shift 20.0} $mode]
set stream_out_budget [dict get {flow 4.5 func 4.5 mbist 4.5 shift 20.0} $mode]
set flag_budget [dict get {flow 5.5 func 5.5 mbist 5.5 shift 20.0} $mode]
set scan_budget [dict get {flow 5.0 func 5.0 mbist 5.0 shift 20.0} $mode]

# LLR STREAM FROM THE HARQ BUFFER
set_input_delay {*}$clk_outside -max $stream_in_budget [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0.0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$clk_outside -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# DECODED STREAM TO THE MAC
set_output_delay {*}$clk_outside -max $stream_out_budget [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0.0 [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]

# FLAGS TO THE MODEM CONTROLLER
set_output_delay {*}$clk_outside -max $flag_budget [get_ports ctl_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports ctl_*]

# TAP
set_input_delay {*}$tck_outside -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
# tdo changes on the falling edge of tck, as IEEE 1149.1 requires, and its 20 ns budget counts against that
# edge. Counted against the rising edge that samples it, the budget would leave the launching side no time.
set_output_delay {*}$tck_outside -clock_fall -max 20.0 [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports tdo]

# SCAN
# Chains 0 to 19 shift on clk and chain 20 on tck.
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_in[*] -filter "name != scan_in[20]"]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_in[*] -filter "name != scan_in[20]"]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out[*] -filter "name != scan_out[20]"]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out[*] -filter "name != scan_out[20]"]
set_input_delay {*}$tck_outside -max $scan_budget [get_ports scan_in[20]]
set_input_delay {*}$tck_outside -min 0.0 [get_ports scan_in[20]]
set_output_delay {*}$tck_outside -max $scan_budget [get_ports scan_out[20]]
set_output_delay {*}$tck_outside -min 0.0 [get_ports scan_out[20]]

# RESETS
# Both resets are asserted asynchronously: rst_n is released through the reset synchronisers, and trst_n clears
# the TAP directly with tck stopped. Each takes a bound of one clk period instead of a budget, and no hold
# check.
if {$mode eq "shift"} {
  # In shift mode test_mode bypasses every reset synchroniser, and the tester drives rst_n as a clk input.
  set_input_delay {*}$clk_outside -max 20.0 [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
} elseif {$mode eq "flow"} {
  # With test_mode free, rst_n reaches every flop of the cluster through the bypasses, a path that only shift
  # mode has. The flow bounds it by what shift leaves (the 40 ns period less the tester's 20 ns, less 1 ns
  # for the uncertainty and recovery), and keeps shift mode's removal check so that hold repair sees it.
  set_max_delay 19.0 -ignore_clock_latency -from [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
  # The central synchroniser's output is its second stage only with test_mode at 0, and a local
  # synchroniser's bypass passes its input only with test_mode at 1, so no path runs from the central second
  # stage through a local bypass. With test_mode free the flow would time one at a period (-2.5 ns into
  # u_term on top run V's placement). test_mode is static in every bench run (tb/chdec_test_pin_check.sv),
  # and sign-off's modes hold it by case analysis.
  set local_sync [get_cells -quiet {u_north_rst_sync/* u_south_rst_sync/* u_west_rst_sync/*}]
  if {[llength $local_sync]} {
    set_false_path -from [get_cells u_rst_sync/stage2*] \
      -through [get_pins -of_objects $local_sync -filter "direction == output"]
  }
} else {
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
  set_false_path -hold -from [get_ports {rst_n trst_n}]
}
