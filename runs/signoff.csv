name,figure,value
next_fetch_predictor,bench_cycles,5950
next_fetch_predictor,bench_cycles_per_trace,2
next_fetch_predictor,bench_redirect_latency_cycles,4
next_fetch_predictor,bench_resume_cycles,278
next_fetch_predictor,bench_steady_from_ns,2159.4
next_fetch_predictor,bench_steady_to_ns,6605.6
next_fetch_predictor,cell_area_um2,5385.81
next_fetch_predictor,core_area_um2,33536.3
next_fetch_predictor,die_area_um2,35232.7
next_fetch_predictor,die_aspect,1.96452
next_fetch_predictor,excepted_endpoints,2252
next_fetch_predictor,exceptions,11
next_fetch_predictor,hold_slack_ns,0.005649
next_fetch_predictor,max_delays_ns,11.111
next_fetch_predictor,period_ns,1.111
next_fetch_predictor,power_mw,74.8889
next_fetch_predictor,setup_slack_ns,0.012179
next_fetch_predictor,synth_cells,31724
next_fetch_predictor,timed_endpoints,39116
next_fetch_predictor,wire_length_um,429601
next_fetch_predictor_eco,bench_cycles,5950
next_fetch_predictor_eco,bench_cycles_per_trace,2
next_fetch_predictor_eco,bench_redirect_latency_cycles,4
next_fetch_predictor_eco,bench_resume_cycles,278
next_fetch_predictor_eco,bench_steady_from_ns,2159.4
next_fetch_predictor_eco,bench_steady_to_ns,6605.6
next_fetch_predictor_eco,cell_area_um2,5385.98
next_fetch_predictor_eco,core_area_um2,33536.3
next_fetch_predictor_eco,die_area_um2,35232.7
next_fetch_predictor_eco,die_aspect,1.96452
next_fetch_predictor_eco,excepted_endpoints,2264
next_fetch_predictor_eco,exceptions,11
next_fetch_predictor_eco,hold_slack_ns,0.001533
next_fetch_predictor_eco,max_delays_ns,11.111
next_fetch_predictor_eco,period_ns,1.111
next_fetch_predictor_eco,power_mw,74.8549
next_fetch_predictor_eco,setup_slack_ns,0.021787
next_fetch_predictor_eco,synth_cells,31961
next_fetch_predictor_eco,timed_endpoints,39113
next_fetch_predictor_eco,wire_length_um,427801
