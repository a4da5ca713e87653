yosys -import

set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SOURCES
read_liberty -lib $cell_lib
foreach sram $::env(SRAMS) {
  read_liberty -lib $sram_lib/${sram}_typ_1p20V_25C.lib
}
read_slang {*}$::env(RTL_FILES) --top $::env(TOP)
chformal -remove

# MAPPING
# Scan flops, latches and delay cells stay out, as in the flow's own synthesis.
synth -top $::env(TOP)
dfflibmap -liberty $cell_lib -dont_use *sdf* -dont_use *dl*
abc -liberty $cell_lib -dont_use *sdf* -dont_use *dl* -dont_use *lgcp*
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $cell_lib
write_verilog -noattr -noexpr $::env(OUTPUT)
