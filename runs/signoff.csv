name,figure,value
eco_engine_trial,bench_cycles,17191
eco_engine_trial,bench_ingress_beats,8550
eco_engine_trial,bench_ingress_stall_cycles,0
eco_engine_trial,bench_re_rate_stream0,0.9981
eco_engine_trial,bench_re_rate_stream1,0.9974
eco_engine_trial,bench_re_rate_stream2,0.9974
eco_engine_trial,bench_re_rate_stream3,0.9974
eco_engine_trial,bench_re_rate_stream4,0.9981
eco_engine_trial,bench_re_rate_stream5,0.4113
eco_engine_trial,cell_area_um2,7161.05
eco_engine_trial,core_area_um2,20407.3
eco_engine_trial,die_area_um2,21685.7
eco_engine_trial,excepted_endpoints,0
eco_engine_trial,exceptions,2
eco_engine_trial,hold_slack_ns,0.010264
eco_engine_trial,period_ns,1
eco_engine_trial,power_mw,54.7165
eco_engine_trial,setup_slack_ns,0.05487
eco_engine_trial,synth_cells,42948
eco_engine_trial,timed_endpoints,43354
eco_engine_trial,wire_length_um,276418
eco_held,bench_cycles,17191
eco_held,bench_ingress_beats,8550
eco_held,bench_ingress_stall_cycles,0
eco_held,bench_re_rate_stream0,0.9981
eco_held,bench_re_rate_stream1,0.9974
eco_held,bench_re_rate_stream2,0.9974
eco_held,bench_re_rate_stream3,0.9974
eco_held,bench_re_rate_stream4,0.9981
eco_held,bench_re_rate_stream5,0.4113
eco_held,cell_area_um2,5600.89
eco_held,core_area_um2,151709
eco_held,die_area_um2,152614
eco_held,excepted_endpoints,330
eco_held,exceptions,10
eco_held,hold_slack_ns,0.010546
eco_held,max_delays_ns,11
eco_held,period_ns,1
eco_held,power_mw,344.95
eco_held,setup_slack_ns,0.081859
eco_held,synth_cells,24794
eco_held,timed_endpoints,42283
eco_held,wire_length_um,739743
eco_top_trial_reset,bench_cycles,17191
eco_top_trial_reset,bench_ingress_beats,8550
eco_top_trial_reset,bench_ingress_stall_cycles,0
eco_top_trial_reset,bench_re_rate_stream0,0.9981
eco_top_trial_reset,bench_re_rate_stream1,0.9974
eco_top_trial_reset,bench_re_rate_stream2,0.9974
eco_top_trial_reset,bench_re_rate_stream3,0.9974
eco_top_trial_reset,bench_re_rate_stream4,0.9981
eco_top_trial_reset,bench_re_rate_stream5,0.4113
eco_top_trial_reset,cell_area_um2,5600.89
eco_top_trial_reset,core_area_um2,151709
eco_top_trial_reset,die_area_um2,152614
eco_top_trial_reset,excepted_endpoints,330
eco_top_trial_reset,exceptions,10
eco_top_trial_reset,hold_slack_ns,0.010546
eco_top_trial_reset,max_delays_ns,11
eco_top_trial_reset,period_ns,1
eco_top_trial_reset,power_mw,344.945
eco_top_trial_reset,setup_slack_ns,0.082299
eco_top_trial_reset,synth_cells,24765
eco_top_trial_reset,timed_endpoints,42279
eco_top_trial_reset,wire_length_um,739458
nias_engine,bench_cycles,17191
nias_engine,bench_ingress_beats,8550
nias_engine,bench_ingress_stall_cycles,0
nias_engine,bench_re_rate_stream0,0.9974
nias_engine,bench_re_rate_stream1,0.9974
nias_engine,bench_re_rate_stream2,0.9974
nias_engine,bench_re_rate_stream3,0.9974
nias_engine,bench_re_rate_stream4,0.9981
nias_engine,bench_re_rate_stream5,0.4161
nias_engine,cell_area_um2,7157.45
nias_engine,core_area_um2,20407.3
nias_engine,die_area_um2,21685.7
nias_engine,excepted_endpoints,0
nias_engine,exceptions,2
nias_engine,hold_slack_ns,0.010736
nias_engine,period_ns,1
nias_engine,power_mw,51.2013
nias_engine,setup_slack_ns,0.056072
nias_engine,synth_cells,41467
nias_engine,timed_endpoints,44432
nias_engine,wire_length_um,278608
nias_prc,bench_cycles,17191
nias_prc,bench_ingress_beats,8550
nias_prc,bench_ingress_stall_cycles,0
nias_prc,bench_re_rate_stream0,0.9974
nias_prc,bench_re_rate_stream1,0.9974
nias_prc,bench_re_rate_stream2,0.9974
nias_prc,bench_re_rate_stream3,0.9974
nias_prc,bench_re_rate_stream4,0.9981
nias_prc,bench_re_rate_stream5,0.4161
nias_prc,cell_area_um2,5645
nias_prc,core_area_um2,151709
nias_prc,die_area_um2,152614
nias_prc,excepted_endpoints,2668
nias_prc,exceptions,11
nias_prc,hold_slack_ns,0.010341
nias_prc,max_delays_ns,31
nias_prc,period_ns,1
nias_prc,power_mw,323.81
nias_prc,setup_slack_ns,0.049089
nias_prc,synth_cells,24943
nias_prc,timed_endpoints,42298
nias_prc,wire_length_um,744527
