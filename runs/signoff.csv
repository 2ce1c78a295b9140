name,figure,value
copp_agg,bench_max_latency_cycles,28
copp_agg,bench_verdicts_per_kcycle,1000
copp_agg,cell_area_um2,3510.76
copp_agg,core_area_um2,8225.45
copp_agg,die_area_um2,8622.03
copp_agg,excepted_endpoints,0
copp_agg,exceptions,2
copp_agg,hold_slack_ns,0.002589
copp_agg,period_ns,1.176
copp_agg,power_mw,29.7313
copp_agg,setup_slack_ns,0.007157
copp_agg,synth_cells,17896
copp_agg,timed_endpoints,20384
copp_agg,wire_length_um,121429
copp_slice,bench_max_latency_cycles,28
copp_slice,bench_verdicts_per_kcycle,1000
copp_slice,cell_area_um2,4829.68
copp_slice,core_area_um2,12462.8
copp_slice,die_area_um2,12949.8
copp_slice,excepted_endpoints,0
copp_slice,exceptions,2
copp_slice,hold_slack_ns,0.004654
copp_slice,period_ns,1.176
copp_slice,power_mw,32.6358
copp_slice,setup_slack_ns,0.048244
copp_slice,synth_cells,20793
copp_slice,timed_endpoints,28978
copp_slice,wire_length_um,208004
copp_top,bench_max_latency_cycles,28
copp_top,bench_verdicts_per_kcycle,1000
copp_top,cell_area_um2,1190.87
copp_top,core_area_um2,107750
copp_top,die_area_um2,109273
copp_top,excepted_endpoints,340
copp_top,exceptions,14
copp_top,hold_slack_ns,0.009084
copp_top,max_delays_ns,1.176
copp_top,period_ns,1.176
copp_top,power_mw,172.538
copp_top,setup_slack_ns,0.042377
copp_top,synth_cells,4309
copp_top,timed_endpoints,11272
copp_top,wire_length_um,197334
