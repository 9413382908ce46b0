name,figure,value
niu,bench_idle_store_latency_cycles,6
niu,bench_router_flits_per_cycle,2
niu,cell_area_um2,2807.23
niu,core_area_um2,90273.7
niu,die_area_um2,90273.7
niu,excepted_endpoints,2248
niu,exceptions,19
niu,hold_slack_ns,0.004881
niu,max_delays_ns,35.952
niu,period_ns,0.952
niu,power_mw,68.86
niu,setup_slack_ns,0.029148
niu,synth_cells,13935
niu,timed_endpoints,27960
niu,wire_length_um,320132
niu_part,bench_idle_store_latency_cycles,6
niu_part,bench_router_flits_per_cycle,2
niu_part,cell_area_um2,8406.16
niu_part,core_area_um2,16024.3
niu_part,die_area_um2,16024.3
niu_part,excepted_endpoints,0
niu_part,exceptions,5
niu_part,hold_slack_ns,0.013111
niu_part,period_ns,0.952
niu_part,power_mw,14.6391
niu_part,setup_slack_ns,0.03852
niu_part,synth_cells,45706
niu_part,timed_endpoints,83361
niu_part,wire_length_um,377363
