name,figure,value
buc,bench_latency_cycles,20
buc,bench_pulses_per_lane_cycle,1
buc,bench_steady_end_ns,22131
buc,bench_steady_start_ns,18131
buc,cell_area_um2,3400.7
buc,core_area_um2,103639
buc,die_area_um2,103942
buc,excepted_endpoints,1294
buc,exceptions,18
buc,hold_slack_ns,0.003531
buc,max_delays_ns,1
buc,period_ns,1
buc,power_mw,119.288
buc,setup_slack_ns,0.049038
buc,synth_cells,12857
buc,timed_endpoints,31933
buc,wire_length_um,398450
buc_lane,bench_latency_cycles,20
buc_lane,bench_pulses_per_lane_cycle,1
buc_lane,bench_steady_end_ns,22131
buc_lane,bench_steady_start_ns,18131
buc_lane,cell_area_um2,2333.03
buc_lane,core_area_um2,9781.4
buc_lane,die_area_um2,10003.5
buc_lane,excepted_endpoints,0
buc_lane,exceptions,7
buc_lane,hold_slack_ns,0.009241
buc_lane,period_ns,1
buc_lane,power_mw,13.8811
buc_lane,setup_slack_ns,0.032582
buc_lane,synth_cells,13199
buc_lane,timed_endpoints,17655
buc_lane,wire_length_um,97313.1
