name,figure,value
ktp_engine,bench_div_round_trip_cycles,13
ktp_engine,bench_frame_cycles,6805
ktp_engine,cell_area_um2,437000
ktp_engine,core_area_um2,1.38803e+06
ktp_engine,die_area_um2,1.44256e+06
ktp_engine,excepted_endpoints,4
ktp_engine,exceptions,6
ktp_engine,hold_slack_ns,0.040231
ktp_engine,max_delays_ns,8.695
ktp_engine,period_ns,8.695
ktp_engine,power_mw,13.2612
ktp_engine,setup_slack_ns,0.884578
ktp_engine,synth_cells,17620
ktp_engine,timed_endpoints,18483
ktp_engine,wire_length_um,1.3566e+06
ktp_engine_130,bench_div_round_trip_cycles,13
ktp_engine_130,bench_frame_cycles,6805
ktp_engine_130,cell_area_um2,440632
ktp_engine_130,core_area_um2,1.38803e+06
ktp_engine_130,die_area_um2,1.44256e+06
ktp_engine_130,excepted_endpoints,4
ktp_engine_130,exceptions,6
ktp_engine_130,hold_slack_ns,0.097356
ktp_engine_130,max_delays_ns,7.692
ktp_engine_130,period_ns,7.692
ktp_engine_130,power_mw,14.9948
ktp_engine_130,setup_slack_ns,0.175222
ktp_engine_130,synth_cells,17600
ktp_engine_130,timed_endpoints,18483
ktp_engine_130,wire_length_um,1.33258e+06
ktp_top,bench_div_round_trip_cycles,13
ktp_top,bench_frame_cycles,6805
ktp_top,cell_area_um2,666273
ktp_top,core_area_um2,1.37193e+06
ktp_top,die_area_um2,7.3631e+06
ktp_top,excepted_endpoints,504
ktp_top,exceptions,18
ktp_top,hold_slack_ns,0.107355
ktp_top,max_delays_ns,47.39
ktp_top,period_ns,8.695
ktp_top,power_mw,60.9328
ktp_top,setup_slack_ns,1.10391
ktp_top,synth_cells,16711
ktp_top,timed_endpoints,32331
ktp_top,wire_length_um,2.81172e+06
ktp_top_130,bench_div_round_trip_cycles,13
ktp_top_130,bench_frame_cycles,6805
ktp_top_130,cell_area_um2,659567
ktp_top_130,core_area_um2,1.37193e+06
ktp_top_130,die_area_um2,7.3631e+06
ktp_top_130,excepted_endpoints,504
ktp_top_130,exceptions,18
ktp_top_130,hold_slack_ns,0.090107
ktp_top_130,max_delays_ns,55.082
ktp_top_130,period_ns,7.692
ktp_top_130,power_mw,67.752
ktp_top_130,setup_slack_ns,0.241438
ktp_top_130,synth_cells,16893
ktp_top_130,timed_endpoints,32326
ktp_top_130,wire_length_um,2.78311e+06
ktp_top_130_eco,bench_div_round_trip_cycles,13
ktp_top_130_eco,bench_frame_cycles,6805
ktp_top_130_eco,cell_area_um2,659567
ktp_top_130_eco,core_area_um2,1.37193e+06
ktp_top_130_eco,die_area_um2,7.3631e+06
ktp_top_130_eco,excepted_endpoints,508
ktp_top_130_eco,exceptions,18
ktp_top_130_eco,hold_slack_ns,0.090107
ktp_top_130_eco,max_delays_ns,55.082
ktp_top_130_eco,period_ns,7.692
ktp_top_130_eco,power_mw,67.7516
ktp_top_130_eco,setup_slack_ns,0.24086
ktp_top_130_eco,synth_cells,21749
ktp_top_130_eco,timed_endpoints,32330
ktp_top_130_eco,wire_length_um,2.78676e+06
ktp_top_eco,bench_div_round_trip_cycles,13
ktp_top_eco,bench_frame_cycles,6805
ktp_top_eco,cell_area_um2,666273
ktp_top_eco,core_area_um2,1.37193e+06
ktp_top_eco,die_area_um2,7.3631e+06
ktp_top_eco,excepted_endpoints,508
ktp_top_eco,exceptions,18
ktp_top_eco,hold_slack_ns,0.107355
ktp_top_eco,max_delays_ns,47.39
ktp_top_eco,period_ns,8.695
ktp_top_eco,power_mw,60.9325
ktp_top_eco,setup_slack_ns,1.10343
ktp_top_eco,synth_cells,21412
ktp_top_eco,timed_endpoints,32335
ktp_top_eco,wire_length_um,2.81629e+06
