# CORNERS
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -corner slow $sram_libs/${sram}_slow_1p08V_125C.lib
  # The kit has no fast view of the SRAMs at -40 C; the one at -55 C is the nearest.
  read_liberty -corner fast $sram_libs/${sram}_fast_1p32V_m55C.lib
}

# PARTITION VIEWS
# A top reads the partition's own timing views, one a corner.
if {[info commands ord::get_db] ne "" && [[ord::get_db] findMaster chdec_core] ne "NULL"} {
  read_liberty -corner slow build/flow/chdec_core/chdec_core_slow.lib
  read_liberty -corner fast build/flow/chdec_core/chdec_core_fast.lib
}

# PARASITICS ESTIMATE
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# EXTRACTED PARASITICS
# The flow's extraction is nominal. Each corner reads a copy with sign-off's capacitance scale in its unit.
proc read_corner_spefs {path} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [file rootname $path]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $path > $copy
    if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $copy}]} {
      error "$path has no *C_UNIT 1 PF line to scale"
    }
    read_spef -corner $corner $copy
  }
}

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5; TopMetal1 carries only the grid and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
