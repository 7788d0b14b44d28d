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
nias_engine,bench_cycles,17191
nias_engine,bench_ingress_beats,8550
nias_engine,bench_ingress_stall_cycles,0
nias_engine,bench_re_rate_stream0,0.9981
nias_engine,bench_re_rate_stream1,0.9974
nias_engine,bench_re_rate_stream2,0.9974
nias_engine,bench_re_rate_stream3,0.9974
nias_engine,bench_re_rate_stream4,0.9981
nias_engine,bench_re_rate_stream5,0.4113
nias_engine,cell_area_um2,7119.75
nias_engine,core_area_um2,20407.3
nias_engine,die_area_um2,21685.7
nias_engine,excepted_endpoints,0
nias_engine,exceptions,2
nias_engine,hold_slack_ns,0.010564
nias_engine,period_ns,1
nias_engine,power_mw,54.6353
nias_engine,setup_slack_ns,0.055196
nias_engine,synth_cells,42813
nias_engine,timed_endpoints,43322
nias_engine,wire_length_um,280679
nias_prc,bench_cycles,17191
nias_prc,bench_ingress_beats,8550
nias_prc,bench_ingress_stall_cycles,0
nias_prc,bench_re_rate_stream0,0.9981
nias_prc,bench_re_rate_stream1,0.9974
nias_prc,bench_re_rate_stream2,0.9974
nias_prc,bench_re_rate_stream3,0.9974
nias_prc,bench_re_rate_stream4,0.9981
nias_prc,bench_re_rate_stream5,0.4113
nias_prc,cell_area_um2,5428.37
nias_prc,core_area_um2,151709
nias_prc,die_area_um2,152614
nias_prc,excepted_endpoints,340
nias_prc,exceptions,10
nias_prc,hold_slack_ns,0.009718
nias_prc,max_delays_ns,11
nias_prc,period_ns,1
nias_prc,power_mw,343.699
nias_prc,setup_slack_ns,0.062437
nias_prc,synth_cells,24800
nias_prc,timed_endpoints,42156
nias_prc,wire_length_um,730912
