set_thread_count 4
set level $::env(LEVEL)
read_db build/flow/$level/5_route.odb

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef build/flow/$level/5_route.spef
