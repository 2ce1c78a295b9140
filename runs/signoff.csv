name,figure,value
copp_agg,bench_max_latency_cycles,28
copp_agg,bench_verdicts_per_kcycle,1000
copp_agg,cell_area_um2,3405.52
copp_agg,core_area_um2,8498.86
copp_agg,die_area_um2,8901.96
copp_agg,excepted_endpoints,0
copp_agg,exceptions,2
copp_agg,hold_slack_ns,0.002267
copp_agg,period_ns,1.176
copp_agg,power_mw,29.5899
copp_agg,setup_slack_ns,0.032631
copp_agg,synth_cells,17869
copp_agg,timed_endpoints,20384
copp_agg,wire_length_um,120143
