name,figure,value
chdec_cluster,bench_block_cycles,6424
chdec_cluster,bench_workload_from_ns,80015
chdec_cluster,bench_workload_to_ns,272735
chdec_cluster,cell_area_um2,392814
chdec_cluster,core_area_um2,1.27902e+07
chdec_cluster,die_area_um2,1.28476e+07
chdec_cluster,excepted_endpoints,806
chdec_cluster,exceptions,14
chdec_cluster,hold_slack_ns,0.046714
chdec_cluster,max_delays_ns,10
chdec_cluster,period_ns,10
chdec_cluster,power_mw,281.297
chdec_cluster,setup_slack_ns,1.0396
chdec_cluster,synth_cells,16227
chdec_cluster,timed_endpoints,27067
chdec_cluster,wire_length_um,3.94176e+06
chdec_core,bench_block_cycles,6424
chdec_core,bench_workload_from_ns,80015
chdec_core,bench_workload_to_ns,272735
chdec_core,cell_area_um2,839603
chdec_core,core_area_um2,2.11437e+06
chdec_core,die_area_um2,2.12703e+06
chdec_core,excepted_endpoints,0
chdec_core,exceptions,5
chdec_core,hold_slack_ns,0.075362
chdec_core,period_ns,10
chdec_core,power_mw,61.7152
chdec_core,setup_slack_ns,0.016667
chdec_core,synth_cells,40384
chdec_core,timed_endpoints,40486
chdec_core,wire_length_um,3.51568e+06
