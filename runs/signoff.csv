name,figure,value
niu,bench_credit_grant_cycles,1
niu,bench_idle_store_latency_cycles,6
niu,bench_router_flits_per_cycle,2
niu,cell_area_um2,3149.45
niu,core_area_um2,75715.8
niu,die_area_um2,75715.8
niu,excepted_endpoints,2252
niu,exceptions,19
niu,hold_slack_ns,0.01169
niu,max_delays_ns,35.952
niu,period_ns,0.952
niu,power_mw,63.4282
niu,setup_slack_ns,0.063743
niu,synth_cells,13831
niu,timed_endpoints,29061
niu,wire_length_um,315745
niu_eco,bench_idle_store_latency_cycles,6
niu_eco,bench_router_flits_per_cycle,2
niu_eco,cell_area_um2,2876.44
niu_eco,core_area_um2,75715.8
niu_eco,die_area_um2,75715.8
niu_eco,excepted_endpoints,2248
niu_eco,exceptions,19
niu_eco,hold_slack_ns,0.003656
niu_eco,max_delays_ns,35.952
niu_eco,period_ns,0.952
niu_eco,power_mw,61.3145
niu_eco,setup_slack_ns,0.047235
niu_eco,synth_cells,13294
niu_eco,timed_endpoints,27968
niu_eco,wire_length_um,309512
niu_part,bench_credit_grant_cycles,1
niu_part,bench_idle_store_latency_cycles,6
niu_part,bench_router_flits_per_cycle,2
niu_part,cell_area_um2,6414.46
niu_part,core_area_um2,12985.7
niu_part,die_area_um2,12985.7
niu_part,excepted_endpoints,0
niu_part,exceptions,5
niu_part,hold_slack_ns,0.013219
niu_part,period_ns,0.952
niu_part,power_mw,13.303
niu_part,setup_slack_ns,0.053224
niu_part,synth_cells,34245
niu_part,timed_endpoints,61773
niu_part,wire_length_um,306023
niu_part_eco,bench_idle_store_latency_cycles,6
niu_part_eco,bench_router_flits_per_cycle,2
niu_part_eco,cell_area_um2,6315.34
niu_part_eco,core_area_um2,12985.7
niu_part_eco,die_area_um2,12985.7
niu_part_eco,excepted_endpoints,0
niu_part_eco,exceptions,5
niu_part_eco,hold_slack_ns,0.011158
niu_part_eco,period_ns,0.952
niu_part_eco,power_mw,12.8384
niu_part_eco,setup_slack_ns,0.033763
niu_part_eco,synth_cells,34059
niu_part_eco,timed_endpoints,61773
niu_part_eco,wire_length_um,302085
