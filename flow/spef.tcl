set_thread_count [dict get {chdec_core 4 chdec_cluster 8} $::env(LEVEL)]
set level $::env(LEVEL)
set stage 5_route
if {[info exists ::env(SPEF_STAGE)]} {
  set stage $::env(SPEF_STAGE)
}
read_db build/flow/$level/$stage.odb

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef build/flow/$level/$stage.spef
# The SPEF's date would give the same wires a new content key, and every stage that reads them would run
# again; it is written as the stage's name instead.
exec sed -i -e "s/^\\*DATE .*/*DATE \"$stage\"/" build/flow/$level/$stage.spef
