name,figure,value
jamesonite,bench_mul_lanes,3
jamesonite,bench_segment_cycles,30723
jamesonite,cell_area_um2,8346.29
jamesonite,core_area_um2,43447.2
jamesonite,die_area_um2,44352.4
jamesonite,excepted_endpoints,1138
jamesonite,exceptions,16
jamesonite,hold_slack_ns,0.005229
jamesonite,max_delays_ns,3.938
jamesonite,period_ns,0.938
jamesonite,power_mw,88.2471
jamesonite,segment_cycles_times_lanes,92169
jamesonite,setup_slack_ns,0.031824
jamesonite,synth_cells,50505
jamesonite,timed_endpoints,38175
jamesonite,wire_length_um,444953
jamesonite_drop,bench_mul_lanes,3
jamesonite_drop,bench_segment_cycles,31759
jamesonite_drop,cell_area_um2,8844.56
jamesonite_drop,core_area_um2,43447.2
jamesonite_drop,die_area_um2,44352.4
jamesonite_drop,excepted_endpoints,1150
jamesonite_drop,exceptions,16
jamesonite_drop,hold_slack_ns,0.005527
jamesonite_drop,max_delays_ns,3.938
jamesonite_drop,period_ns,0.938
jamesonite_drop,power_mw,90.3907
jamesonite_drop,segment_cycles_times_lanes,95277
jamesonite_drop,setup_slack_ns,0.015265
jamesonite_drop,synth_cells,52707
jamesonite_drop,timed_endpoints,40905
jamesonite_drop,wire_length_um,505960
jamesonite_drop_1200,bench_mul_lanes,3
jamesonite_drop_1200,bench_segment_cycles,31759
jamesonite_drop_1200,cell_area_um2,8992.77
jamesonite_drop_1200,core_area_um2,43447.2
jamesonite_drop_1200,die_area_um2,44352.4
jamesonite_drop_1200,excepted_endpoints,1162
jamesonite_drop_1200,exceptions,16
jamesonite_drop_1200,hold_slack_ns,0.006074
jamesonite_drop_1200,max_delays_ns,3.833
jamesonite_drop_1200,period_ns,0.833
jamesonite_drop_1200,power_mw,98.7287
jamesonite_drop_1200,segment_cycles_times_lanes,95277
jamesonite_drop_1200,setup_slack_ns,0.005375
jamesonite_drop_1200,synth_cells,51623
jamesonite_drop_1200,timed_endpoints,40921
jamesonite_drop_1200,wire_length_um,487104
jamesonite_drop_eco1,bench_mul_lanes,3
jamesonite_drop_eco1,bench_segment_cycles,31759
jamesonite_drop_eco1,cell_area_um2,8844.56
jamesonite_drop_eco1,core_area_um2,43447.2
jamesonite_drop_eco1,die_area_um2,44352.4
jamesonite_drop_eco1,excepted_endpoints,1156
jamesonite_drop_eco1,exceptions,16
jamesonite_drop_eco1,hold_slack_ns,0.005768
jamesonite_drop_eco1,max_delays_ns,3.938
jamesonite_drop_eco1,period_ns,0.938
jamesonite_drop_eco1,power_mw,90.393
jamesonite_drop_eco1,segment_cycles_times_lanes,95277
jamesonite_drop_eco1,setup_slack_ns,0.015275
jamesonite_drop_eco1,synth_cells,52062
jamesonite_drop_eco1,timed_endpoints,40911
jamesonite_drop_eco1,wire_length_um,507619
jamesonite_eco1,bench_mul_lanes,3
jamesonite_eco1,bench_segment_cycles,30723
jamesonite_eco1,cell_area_um2,8346.29
jamesonite_eco1,core_area_um2,43447.2
jamesonite_eco1,die_area_um2,44352.4
jamesonite_eco1,excepted_endpoints,1144
jamesonite_eco1,exceptions,16
jamesonite_eco1,hold_slack_ns,0.005229
jamesonite_eco1,max_delays_ns,3.938
jamesonite_eco1,period_ns,0.938
jamesonite_eco1,power_mw,88.2487
jamesonite_eco1,segment_cycles_times_lanes,92169
jamesonite_eco1,setup_slack_ns,0.021033
jamesonite_eco1,synth_cells,49601
jamesonite_eco1,timed_endpoints,38181
jamesonite_eco1,wire_length_um,446365
