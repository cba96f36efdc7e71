name,figure,value
ina_lane,bench_latency_cycles,5
ina_lane,bench_throughput_gbps,6400
ina_lane,cell_area_um2,3066.29
ina_lane,core_area_um2,7978.18
ina_lane,die_area_um2,8020.17
ina_lane,excepted_endpoints,0
ina_lane,exceptions,2
ina_lane,hold_slack_ns,0.009838
ina_lane,period_ns,0.64
ina_lane,power_mw,48.846
ina_lane,setup_slack_ns,0.023291
ina_lane,synth_cells,15950
ina_lane,timed_endpoints,22520
ina_lane,wire_length_um,137993
