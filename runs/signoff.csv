name,figure,value
redondela_tv,bench_cycles,8744
redondela_tv,bench_hits_per_kcycle,1000
redondela_tv,bench_load_end_ns,63061.7
redondela_tv,bench_load_start_ns,13836.5
redondela_tv,bench_max_track_wait,213
redondela_tv,bench_quarter_hits_per_kcycle,251.7
redondela_tv,bench_stream_cycles,6772
redondela_tv,cell_area_um2,666607
redondela_tv,core_area_um2,1.95132e+06
redondela_tv,die_area_um2,2.01308e+06
redondela_tv,excepted_endpoints,1236
redondela_tv,exceptions,12
redondela_tv,hold_slack_ns,0.114592
redondela_tv,max_delays_ns,30.905
redondela_tv,period_ns,7.27
redondela_tv,power_mw,36.91
redondela_tv,setup_slack_ns,0.423241
redondela_tv,synth_cells,40710
redondela_tv,timed_endpoints,23559
redondela_tv,wire_length_um,2.36842e+06
redondela_tv_150,bench_cycles,8595
redondela_tv_150,bench_hits_per_kcycle,1000
redondela_tv_150,bench_load_end_ns,56940.6
redondela_tv_150,bench_load_start_ns,11798.4
redondela_tv_150,bench_max_track_wait,213
redondela_tv_150,bench_quarter_hits_per_kcycle,251.7
redondela_tv_150,bench_stream_cycles,6772
redondela_tv_150,cell_area_um2,668469
redondela_tv_150,core_area_um2,1.95132e+06
redondela_tv_150,die_area_um2,2.01308e+06
redondela_tv_150,excepted_endpoints,1236
redondela_tv_150,exceptions,12
redondela_tv_150,hold_slack_ns,0.118096
redondela_tv_150,max_delays_ns,30.0005
redondela_tv_150,period_ns,6.667
redondela_tv_150,power_mw,40.9724
redondela_tv_150,setup_slack_ns,0.080068
redondela_tv_150,synth_cells,41093
redondela_tv_150,timed_endpoints,23559
redondela_tv_150,wire_length_um,2.36461e+06
redondela_tv_eco,bench_cycles,8744
redondela_tv_eco,bench_hits_per_kcycle,1000
redondela_tv_eco,bench_load_end_ns,63061.7
redondela_tv_eco,bench_load_start_ns,13836.5
redondela_tv_eco,bench_max_track_wait,213
redondela_tv_eco,bench_quarter_hits_per_kcycle,251.7
redondela_tv_eco,bench_stream_cycles,6772
redondela_tv_eco,cell_area_um2,657261
redondela_tv_eco,cell_power_mw,30.5836
redondela_tv_eco,core_area_um2,1.95132e+06
redondela_tv_eco,die_area_um2,2.01308e+06
redondela_tv_eco,excepted_endpoints,1236
redondela_tv_eco,exceptions,12
redondela_tv_eco,hold_slack_ns,0.117319
redondela_tv_eco,max_delays_ns,30.905
redondela_tv_eco,period_ns,7.27
redondela_tv_eco,power_mw,36.6519
redondela_tv_eco,setup_slack_ns,0.223866
redondela_tv_eco,synth_cells,40710
redondela_tv_eco,timed_endpoints,23559
redondela_tv_eco,wire_length_um,2.36548e+06
redondela_tv_flags,bench_cycles,8744
redondela_tv_flags,bench_hits_per_kcycle,1000
redondela_tv_flags,bench_load_end_ns,63061.7
redondela_tv_flags,bench_load_start_ns,13836.5
redondela_tv_flags,bench_quarter_hits_per_kcycle,251.7
redondela_tv_flags,bench_stream_cycles,6772
redondela_tv_flags,cell_area_um2,688158
redondela_tv_flags,core_area_um2,1.95132e+06
redondela_tv_flags,die_area_um2,2.01308e+06
redondela_tv_flags,excepted_endpoints,1280
redondela_tv_flags,exceptions,12
redondela_tv_flags,hold_slack_ns,0.118001
redondela_tv_flags,max_delays_ns,30.905
redondela_tv_flags,period_ns,7.27
redondela_tv_flags,power_mw,37.0175
redondela_tv_flags,setup_slack_ns,0.222045
redondela_tv_flags,synth_cells,40906
redondela_tv_flags,timed_endpoints,23636
redondela_tv_flags,wire_length_um,2.42905e+06
redondela_tv_lp,bench_cycles,8744
redondela_tv_lp,bench_hits_per_kcycle,1000
redondela_tv_lp,bench_load_end_ns,63061.7
redondela_tv_lp,bench_load_start_ns,13836.5
redondela_tv_lp,bench_max_track_wait,213
redondela_tv_lp,bench_quarter_hits_per_kcycle,251.7
redondela_tv_lp,bench_stream_cycles,6772
redondela_tv_lp,cell_area_um2,666015
redondela_tv_lp,cell_power_mw,30.5319
redondela_tv_lp,core_area_um2,1.95132e+06
redondela_tv_lp,die_area_um2,2.01308e+06
redondela_tv_lp,excepted_endpoints,1236
redondela_tv_lp,exceptions,12
redondela_tv_lp,hold_slack_ns,0.100591
redondela_tv_lp,max_delays_ns,30.905
redondela_tv_lp,period_ns,7.27
redondela_tv_lp,power_mw,36.6007
redondela_tv_lp,setup_slack_ns,0.281522
redondela_tv_lp,synth_cells,40710
redondela_tv_lp,timed_endpoints,23559
redondela_tv_lp,wire_length_um,2.426e+06
redondela_tv_minhits,bench_cycles,8744
redondela_tv_minhits,bench_hits_per_kcycle,1000
redondela_tv_minhits,bench_load_end_ns,63061.7
redondela_tv_minhits,bench_load_start_ns,13836.5
redondela_tv_minhits,bench_max_track_wait,542
redondela_tv_minhits,bench_quarter_hits_per_kcycle,251.7
redondela_tv_minhits,bench_stream_cycles,6772
redondela_tv_minhits,cell_area_um2,669334
redondela_tv_minhits,core_area_um2,1.95132e+06
redondela_tv_minhits,die_area_um2,2.01308e+06
redondela_tv_minhits,excepted_endpoints,1272
redondela_tv_minhits,exceptions,12
redondela_tv_minhits,hold_slack_ns,0.114595
redondela_tv_minhits,max_delays_ns,30.905
redondela_tv_minhits,period_ns,7.27
redondela_tv_minhits,power_mw,36.9786
redondela_tv_minhits,setup_slack_ns,0.348233
redondela_tv_minhits,synth_cells,40792
redondela_tv_minhits,timed_endpoints,23622
redondela_tv_minhits,wire_length_um,2.39578e+06
redondela_tv_spare,bench_cycles,8744
redondela_tv_spare,bench_hits_per_kcycle,1000
redondela_tv_spare,bench_load_end_ns,63061.7
redondela_tv_spare,bench_load_start_ns,13836.5
redondela_tv_spare,bench_max_track_wait,542
redondela_tv_spare,bench_quarter_hits_per_kcycle,251.7
redondela_tv_spare,bench_stream_cycles,6772
redondela_tv_spare,cell_area_um2,688158
redondela_tv_spare,core_area_um2,1.95132e+06
redondela_tv_spare,die_area_um2,2.01308e+06
redondela_tv_spare,excepted_endpoints,1272
redondela_tv_spare,exceptions,12
redondela_tv_spare,hold_slack_ns,0.118001
redondela_tv_spare,max_delays_ns,30.905
redondela_tv_spare,period_ns,7.27
redondela_tv_spare,power_mw,36.9932
redondela_tv_spare,setup_slack_ns,0.332577
redondela_tv_spare,synth_cells,40792
redondela_tv_spare,timed_endpoints,23622
redondela_tv_spare,wire_length_um,2.42269e+06
