name,figure,value
paju_rtu,bench_cycles,16757
paju_rtu,bench_node_interval_cycles,2
paju_rtu,bench_node_visit_cycles,15.958
paju_rtu,bench_workload_end_ns,14555.2
paju_rtu,bench_workload_start_ns,7464.8
paju_rtu,cell_area_um2,26947.6
paju_rtu,core_area_um2,93778.6
paju_rtu,die_area_um2,95187.6
paju_rtu,excepted_endpoints,2236
paju_rtu,exceptions,14
paju_rtu,hold_slack_ns,0.001928
paju_rtu,max_delays_ns,11.111
paju_rtu,period_ns,1.111
paju_rtu,power_mw,113.776
paju_rtu,setup_slack_ns,0.000102
paju_rtu,synth_cells,185485
paju_rtu,timed_endpoints,93586
paju_rtu,wire_length_um,1.63397e+06
