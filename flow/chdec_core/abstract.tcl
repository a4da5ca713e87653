set_thread_count 4
read_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Each timing view comes from a session with its own corner alone: with both loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CLOCK
# The view needs the clock alone: port delays, drivers and derates belong to the level that reads it.
create_clock -name clk -period 10.0 [get_ports clk]

# PARASITICS
# A routed database is extracted; a placed one, as CI builds it, gets the placement estimate. Once the tree
# is built, the clock is propagated, so that the arcs carry the partition's insertion delay.
if {[string match *6_final* $::env(VIEW_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {![string match *3_place* $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name chdec_core_$corner build/flow/chdec_core/chdec_core_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/flow/chdec_core/chdec_core.lef
}
