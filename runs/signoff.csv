name,figure,value
ktp_engine,bench_div_round_trip_cycles,13
ktp_engine,bench_frame_cycles,6805
ktp_engine,cell_area_um2,453642
ktp_engine,core_area_um2,1.38803e+06
ktp_engine,die_area_um2,1.44256e+06
ktp_engine,excepted_endpoints,4
ktp_engine,exceptions,6
ktp_engine,hold_slack_ns,0.044175
ktp_engine,max_delays_ns,8.695
ktp_engine,period_ns,8.695
ktp_engine,power_mw,27.9728
ktp_engine,setup_slack_ns,0.798978
ktp_engine,synth_cells,20981
ktp_engine,timed_endpoints,18245
ktp_engine,wire_length_um,1.4295e+06
ktp_top,bench_div_round_trip_cycles,13
ktp_top,bench_frame_cycles,6805
ktp_top,cell_area_um2,691234
ktp_top,core_area_um2,1.37193e+06
ktp_top,die_area_um2,7.3631e+06
ktp_top,excepted_endpoints,494
ktp_top,exceptions,18
ktp_top,hold_slack_ns,0.085581
ktp_top,max_delays_ns,47.39
ktp_top,period_ns,8.695
ktp_top,power_mw,154.008
ktp_top,setup_slack_ns,0.910569
ktp_top,synth_cells,28151
ktp_top,timed_endpoints,32320
ktp_top,wire_length_um,3.10675e+06
ktp_top_eco,bench_div_round_trip_cycles,13
ktp_top_eco,bench_frame_cycles,6805
ktp_top_eco,cell_area_um2,692364
ktp_top_eco,core_area_um2,1.37193e+06
ktp_top_eco,die_area_um2,7.3631e+06
ktp_top_eco,excepted_endpoints,494
ktp_top_eco,exceptions,18
ktp_top_eco,hold_slack_ns,0.085581
ktp_top_eco,max_delays_ns,47.39
ktp_top_eco,period_ns,8.695
ktp_top_eco,power_mw,154.02
ktp_top_eco,setup_slack_ns,0.784618
ktp_top_eco,synth_cells,28292
ktp_top_eco,timed_endpoints,32320
ktp_top_eco,wire_length_um,3.1213e+06
