name,figure,value
ina_engine,bench_latency_cycles,5
ina_engine,bench_throughput_gbps,6400
ina_engine,cell_area_um2,7868.26
ina_engine,core_area_um2,91212.5
ina_engine,die_area_um2,91609.1
ina_engine,hold_slack_ns,0.006996
ina_engine,outline_aspect,5.88745
ina_engine,period_ns,0.64
ina_engine,power_mw,430.497
ina_engine,setup_slack_ns,0.015842
ina_engine,synth_cells,30347
ina_engine,wire_length_um,438412
ina_engine_1750,bench_latency_cycles,5
ina_engine_1750,bench_throughput_gbps,7173.4
ina_engine_1750,cell_area_um2,7255.62
ina_engine_1750,core_area_um2,91212.5
ina_engine_1750,die_area_um2,91609.1
ina_engine_1750,hold_slack_ns,0.005031
ina_engine_1750,outline_aspect,5.88745
ina_engine_1750,period_ns,0.5714
ina_engine_1750,power_mw,480.106
ina_engine_1750,setup_slack_ns,0.000514
ina_engine_1750,synth_cells,30735
ina_engine_1750,wire_length_um,398271
ina_engine_eco1,bench_latency_cycles,5
ina_engine_eco1,bench_throughput_gbps,6400
ina_engine_eco1,cell_area_um2,7893.28
ina_engine_eco1,core_area_um2,91212.5
ina_engine_eco1,die_area_um2,91609.1
ina_engine_eco1,hold_slack_ns,0.006931
ina_engine_eco1,outline_aspect,5.88745
ina_engine_eco1,period_ns,0.64
ina_engine_eco1,power_mw,430.518
ina_engine_eco1,setup_slack_ns,0.015711
ina_engine_eco1,synth_cells,29986
ina_engine_eco1,wire_length_um,440462
ina_engine_repair,bench_latency_cycles,5
ina_engine_repair,bench_throughput_gbps,6400
ina_engine_repair,cell_area_um2,7926.02
ina_engine_repair,core_area_um2,91212.5
ina_engine_repair,die_area_um2,91609.1
ina_engine_repair,hold_slack_ns,0.005932
ina_engine_repair,outline_aspect,5.88745
ina_engine_repair,period_ns,0.64
ina_engine_repair,power_mw,433.286
ina_engine_repair,setup_slack_ns,0.006721
ina_engine_repair,synth_cells,30185
ina_engine_repair,wire_length_um,428231
ina_engine_spare,bench_latency_cycles,5
ina_engine_spare,bench_throughput_gbps,6400
ina_engine_spare,cell_area_um2,7858.28
ina_engine_spare,core_area_um2,91212.5
ina_engine_spare,die_area_um2,91609.1
ina_engine_spare,hold_slack_ns,0.007944
ina_engine_spare,outline_aspect,5.88745
ina_engine_spare,period_ns,0.64
ina_engine_spare,power_mw,433.175
ina_engine_spare,setup_slack_ns,0.017464
ina_engine_spare,synth_cells,29952
ina_engine_spare,wire_length_um,424603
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
ina_lane_1750,bench_latency_cycles,5
ina_lane_1750,bench_throughput_gbps,7173.4
ina_lane_1750,cell_area_um2,3121.99
ina_lane_1750,core_area_um2,7978.18
ina_lane_1750,die_area_um2,8020.17
ina_lane_1750,excepted_endpoints,0
ina_lane_1750,exceptions,2
ina_lane_1750,hold_slack_ns,0.008412
ina_lane_1750,period_ns,0.5714
ina_lane_1750,power_mw,54.8312
ina_lane_1750,setup_slack_ns,0.014191
ina_lane_1750,synth_cells,16952
ina_lane_1750,timed_endpoints,22520
ina_lane_1750,wire_length_um,140202
ina_lane_repair,bench_latency_cycles,5
ina_lane_repair,bench_throughput_gbps,6400
ina_lane_repair,cell_area_um2,3103.44
ina_lane_repair,core_area_um2,7978.18
ina_lane_repair,die_area_um2,8020.17
ina_lane_repair,excepted_endpoints,0
ina_lane_repair,exceptions,2
ina_lane_repair,hold_slack_ns,0.00965
ina_lane_repair,period_ns,0.64
ina_lane_repair,power_mw,49.0963
ina_lane_repair,setup_slack_ns,0.010271
ina_lane_repair,synth_cells,15950
ina_lane_repair,timed_endpoints,22584
ina_lane_repair,wire_length_um,137853
ina_lane_spare,bench_latency_cycles,5
ina_lane_spare,bench_throughput_gbps,6400
ina_lane_spare,cell_area_um2,3103.44
ina_lane_spare,core_area_um2,7978.18
ina_lane_spare,die_area_um2,8020.17
ina_lane_spare,excepted_endpoints,0
ina_lane_spare,exceptions,2
ina_lane_spare,hold_slack_ns,0.00965
ina_lane_spare,period_ns,0.64
ina_lane_spare,power_mw,49.0963
ina_lane_spare,setup_slack_ns,0.010271
ina_lane_spare,synth_cells,15950
ina_lane_spare,timed_endpoints,22584
ina_lane_spare,wire_length_um,137853
