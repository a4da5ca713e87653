set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $env(NETLIST)
link_design chdec_core

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty 0.3 [get_clocks clk]
set_input_delay 4.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 4.0 -clock clk [all_outputs]
set_load 0.02 [all_outputs]

# Fanout repair only: no placement, so wires count as zero.
set_max_fanout 16 [current_design]
repair_design -buffer_gain 0

report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -fields {fanout} -digits 2
report_worst_slack -max -digits 2

# Register to register, without the SRAM clock-to-output paths
set flops [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]
report_checks -path_delay max -from $flops -to $flops -fields {fanout} -digits 2
report_checks -path_delay max -from $flops -to $flops -format end
