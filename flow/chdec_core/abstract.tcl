set_thread_count 4
set level $::env(LEVEL)
set folder $::env(VIEW_DIR)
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
# A top reads its partitions' views of the same corner.
set has_partitions [expr {[[ord::get_db] findMaster chdec_core] ne "NULL"}]
if {$has_partitions} {
  read_liberty $::env(CORE_VIEW_DIR)/chdec_core_$corner.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CLOCKS
# The view needs the clocks alone: port delays, drivers and derates belong to the level that reads it.
create_clock -name clk -period 10.0 [get_ports clk]
if {[llength [get_ports -quiet tck]]} {
  create_clock -name tck -period 40.0 [get_ports tck]
}

# TEST MODE
# The views are written with test_mode at 0. With it free, rst_n's arc took the synchroniser's bypass to
# every flop, and the top timed its reset tree to the partitions' rst_n pins against that arc in every mode
# (3.3 ns short at top run V's tree). In shift the partition's own 20 ns budget at rst_n covers the bypass.
set_case_analysis 0 [get_ports test_mode]

# PARASITICS
# A routed database (5_route or 6_final) is extracted; a placed one, as CI builds it, gets the placement
# estimate. Views of 5_route let the top start while the partition's ECO runs. Once the tree
# is built, the clock is propagated, so that the arcs carry the partition's insertion delay.
# The extraction is nominal; the slow and fast views take sign-off's capacitance scale of 1.12 and 0.88.
if {[string match *6_final* $::env(VIEW_DB)] || [string match *5_route* $::env(VIEW_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set scale [dict get {slow 1.12 typical 1 fast 0.88} $corner]
  set nominal $folder/abstract_$corner.spef
  write_spef $nominal
  exec sed -i -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal
  if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $nominal}]} {
    error "$nominal has no *C_UNIT line to scale"
  }
  read_spef $nominal
} else {
  estimate_parasitics -placement
}
if {![string match *3_place* $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name ${level}_$corner $folder/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  write_verilog $folder/${level}_model.v
}

# ANTENNA AREAS
# The abstract carries no antenna areas, so the top would see neither the gates behind an input pin nor the
# driver behind an output, and could neither check nor repair the wires that it joins to them. Each pin gets
# the gate area of every cell input on its net and the diffusion area of its drivers, from the cells' LEFs.
proc lef_antenna_areas {files} {
  set areas [dict create]
  foreach path $files {
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
        if {![dict exists $areas $macro/$pin/$kind]} {
          dict set areas $macro/$pin/$kind $value
        }
      }
    }
    close $file
  }
  return $areas
}

if {$corner eq "slow"} {
  set lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  if {$has_partitions} {
    lappend lefs $::env(CORE_VIEW_DIR)/chdec_core.lef
  }
  set areas [lef_antenna_areas $lefs]
  set pin_areas [dict create]
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $areas $key/GATE]} {
        set gate [expr {$gate + [dict get $areas $key/GATE]}]
      }
      if {[dict exists $areas $key/DIFF]} {
        set diff [expr {$diff + [dict get $areas $key/DIFF]}]
      }
    }
    dict set pin_areas [$port getName] [list $gate $diff]
  }
  set file [open $folder/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^(\s*)DIRECTION } $line -> indent] && [dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] gate diff
      if {$gate > 0} {
        lappend out "${indent}ANTENNAMODEL OXIDE1 ;" [format "%sANTENNAGATEAREA %.4f ;" $indent $gate]
      }
      if {$diff > 0} {
        lappend out [format "%sANTENNADIFFAREA %.4f ;" $indent $diff]
      }
      incr annotated
      set pin ""
    }
  }
  set file [open $folder/$level.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "antenna areas on $annotated pins"
}
