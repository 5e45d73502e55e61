name,figure,value
buc,bench_latency_cycles,20
buc,bench_pulses_per_lane_cycle,1
buc,bench_steady_end_ns,22131
buc,bench_steady_start_ns,18131
buc,cell_area_um2,3528.87
buc,core_area_um2,103639
buc,die_area_um2,103942
buc,excepted_endpoints,12709
buc,exceptions,20
buc,hold_slack_ns,0.003635
buc,max_delays_ns,3
buc,period_ns,1
buc,power_mw,120.181
buc,setup_slack_ns,0.052467
buc,synth_cells,12826
buc,timed_endpoints,31941
buc,wire_length_um,406513
buc_lane,bench_latency_cycles,20
buc_lane,bench_pulses_per_lane_cycle,1
buc_lane,bench_steady_end_ns,22131
buc_lane,bench_steady_start_ns,18131
buc_lane,cell_area_um2,2389.08
buc_lane,core_area_um2,9781.4
buc_lane,die_area_um2,10003.5
buc_lane,excepted_endpoints,0
buc_lane,exceptions,7
buc_lane,hold_slack_ns,0.009613
buc_lane,period_ns,1
buc_lane,power_mw,13.974
buc_lane,setup_slack_ns,0.026066
buc_lane,synth_cells,13199
buc_lane,timed_endpoints,17655
buc_lane,wire_length_um,97771.2
