name,figure,value
jamesonite,bench_mul_lanes,3
jamesonite,bench_segment_cycles,30723
jamesonite,cell_area_um2,8318.08
jamesonite,core_area_um2,43447.2
jamesonite,die_area_um2,44352.4
jamesonite,excepted_endpoints,1138
jamesonite,exceptions,16
jamesonite,hold_slack_ns,0.005384
jamesonite,max_delays_ns,3.938
jamesonite,period_ns,0.938
jamesonite,power_mw,88.2413
jamesonite,segment_cycles_times_lanes,92169
jamesonite,setup_slack_ns,0.007919
jamesonite,synth_cells,50567
jamesonite,timed_endpoints,38081
jamesonite,wire_length_um,460991
jamesonite_drop,bench_mul_lanes,3
jamesonite_drop,bench_segment_cycles,31759
jamesonite_drop,cell_area_um2,8788.53
jamesonite_drop,core_area_um2,43447.2
jamesonite_drop,die_area_um2,44352.4
jamesonite_drop,excepted_endpoints,1150
jamesonite_drop,exceptions,16
jamesonite_drop,hold_slack_ns,0.005729
jamesonite_drop,max_delays_ns,3.938
jamesonite_drop,period_ns,0.938
jamesonite_drop,power_mw,90.434
jamesonite_drop,segment_cycles_times_lanes,95277
jamesonite_drop,setup_slack_ns,0.007184
jamesonite_drop,synth_cells,52440
jamesonite_drop,timed_endpoints,40811
jamesonite_drop,wire_length_um,501119
