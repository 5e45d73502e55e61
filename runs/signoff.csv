name,figure,value
buc,bench_latency_cycles,20
buc,bench_pulses_per_lane_cycle,1
buc,bench_steady_end_ns,22131
buc,bench_steady_start_ns,18131
buc,cell_area_um2,3538.04
buc,core_area_um2,103639
buc,die_area_um2,103942
buc,excepted_endpoints,12709
buc,exceptions,20
buc,hold_slack_ns,0.007769
buc,max_delays_ns,3
buc,period_ns,1
buc,power_mw,201.026
buc,setup_slack_ns,0.024581
buc,synth_cells,12844
buc,timed_endpoints,31941
buc,wire_length_um,407507
buc6,bench_latency_cycles,20
buc6,bench_pulses_per_lane_cycle,1
buc6,bench_steady_end_ns,17711
buc6,bench_steady_start_ns,13711
buc6,cell_area_um2,2530.99
buc6,core_area_um2,78634.8
buc6,die_area_um2,78864
buc6,excepted_endpoints,9625
buc6,exceptions,20
buc6,hold_slack_ns,0.01101
buc6,max_delays_ns,3
buc6,period_ns,1
buc6,power_mw,148.997
buc6,setup_slack_ns,0.029886
buc6,synth_cells,9743
buc6,timed_endpoints,24081
buc6,wire_length_um,251053
buc_1100,bench_latency_cycles,20
buc_1100,bench_pulses_per_lane_cycle,1
buc_1100,bench_steady_end_ns,20481.4
buc_1100,bench_steady_start_ns,16841.4
buc_1100,cell_area_um2,3518.33
buc_1100,core_area_um2,103639
buc_1100,die_area_um2,103942
buc_1100,excepted_endpoints,12709
buc_1100,exceptions,20
buc_1100,hold_slack_ns,0.009587
buc_1100,max_delays_ns,2.909
buc_1100,period_ns,0.909
buc_1100,power_mw,221.378
buc_1100,setup_slack_ns,0.020335
buc_1100,synth_cells,12886
buc_1100,timed_endpoints,31941
buc_1100,wire_length_um,407527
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
buc_lane,power_mw,22.9806
buc_lane,setup_slack_ns,0.026462
buc_lane,synth_cells,13206
buc_lane,timed_endpoints,17679
buc_lane,wire_length_um,98050.8
buc_lane_1100,bench_latency_cycles,20
buc_lane_1100,bench_pulses_per_lane_cycle,1
buc_lane_1100,bench_steady_end_ns,20481.4
buc_lane_1100,bench_steady_start_ns,16841.4
buc_lane_1100,cell_area_um2,2415.22
buc_lane_1100,core_area_um2,9781.4
buc_lane_1100,die_area_um2,10003.5
buc_lane_1100,excepted_endpoints,0
buc_lane_1100,exceptions,7
buc_lane_1100,hold_slack_ns,0.008016
buc_lane_1100,period_ns,0.909
buc_lane_1100,power_mw,25.2973
buc_lane_1100,setup_slack_ns,0.023134
buc_lane_1100,synth_cells,13801
buc_lane_1100,timed_endpoints,17711
buc_lane_1100,wire_length_um,99417.3
