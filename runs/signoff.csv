name,figure,value
ktp_engine,bench_div_round_trip_cycles,13
ktp_engine,bench_frame_cycles,6805
ktp_engine,cell_area_um2,458960
ktp_engine,core_area_um2,1.38803e+06
ktp_engine,die_area_um2,1.44256e+06
ktp_engine,excepted_endpoints,4
ktp_engine,exceptions,6
ktp_engine,hold_slack_ns,0.067429
ktp_engine,max_delays_ns,8.695
ktp_engine,period_ns,8.695
ktp_engine,power_mw,27.2316
ktp_engine,setup_slack_ns,1.05949
ktp_engine,synth_cells,20981
ktp_engine,timed_endpoints,18309
ktp_engine,wire_length_um,1.42883e+06
ktp_engine_130,bench_div_round_trip_cycles,13
ktp_engine_130,bench_frame_cycles,6805
ktp_engine_130,cell_area_um2,466268
ktp_engine_130,core_area_um2,1.38803e+06
ktp_engine_130,die_area_um2,1.44256e+06
ktp_engine_130,excepted_endpoints,4
ktp_engine_130,exceptions,6
ktp_engine_130,hold_slack_ns,0.062386
ktp_engine_130,max_delays_ns,7.692
ktp_engine_130,period_ns,7.692
ktp_engine_130,power_mw,34.2115
ktp_engine_130,setup_slack_ns,0.135032
ktp_engine_130,synth_cells,20798
ktp_engine_130,timed_endpoints,18309
ktp_engine_130,wire_length_um,1.4142e+06
ktp_top,bench_div_round_trip_cycles,13
ktp_top,bench_frame_cycles,6805
ktp_top,cell_area_um2,702436
ktp_top,core_area_um2,1.37193e+06
ktp_top,die_area_um2,7.3631e+06
ktp_top,excepted_endpoints,494
ktp_top,exceptions,18
ktp_top,hold_slack_ns,0.10397
ktp_top,max_delays_ns,47.39
ktp_top,period_ns,8.695
ktp_top,power_mw,151.335
ktp_top,setup_slack_ns,1.17801
ktp_top,synth_cells,28232
ktp_top,timed_endpoints,32384
ktp_top,wire_length_um,3.11209e+06
ktp_top_130,bench_div_round_trip_cycles,13
ktp_top_130,bench_frame_cycles,6805
ktp_top_130,cell_area_um2,705237
ktp_top_130,core_area_um2,1.37193e+06
ktp_top_130,die_area_um2,7.3631e+06
ktp_top_130,excepted_endpoints,494
ktp_top_130,exceptions,18
ktp_top_130,hold_slack_ns,0.088392
ktp_top_130,max_delays_ns,55.082
ktp_top_130,period_ns,7.692
ktp_top_130,power_mw,184.876
ktp_top_130,setup_slack_ns,0.317014
ktp_top_130,synth_cells,28536
ktp_top_130,timed_endpoints,32384
ktp_top_130,wire_length_um,3.15971e+06
ktp_top_eco,bench_div_round_trip_cycles,13
ktp_top_eco,bench_frame_cycles,6805
ktp_top_eco,cell_area_um2,702436
ktp_top_eco,core_area_um2,1.37193e+06
ktp_top_eco,die_area_um2,7.3631e+06
ktp_top_eco,excepted_endpoints,498
ktp_top_eco,exceptions,18
ktp_top_eco,hold_slack_ns,0.10397
ktp_top_eco,max_delays_ns,47.39
ktp_top_eco,period_ns,8.695
ktp_top_eco,power_mw,151.335
ktp_top_eco,setup_slack_ns,0.82492
ktp_top_eco,synth_cells,27624
ktp_top_eco,timed_endpoints,32388
ktp_top_eco,wire_length_um,3.11479e+06
