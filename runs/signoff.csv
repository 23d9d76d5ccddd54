name,figure,value
sf_slice,bench_cycles,11769
sf_slice,bench_lookup_latency_cycles,10
sf_slice,bench_march_from_ns,2413
sf_slice,bench_march_to_ns,27515
sf_slice,bench_slice_evictions_per_kcycle,85
sf_slice,cell_area_um2,4966.62
sf_slice,core_area_um2,20256.9
sf_slice,die_area_um2,20256.9
sf_slice,excepted_endpoints,0
sf_slice,exceptions,7
sf_slice,hold_slack_ns,0.014023
sf_slice,period_ns,1.111
sf_slice,power_mw,13.3111
sf_slice,setup_slack_ns,0.101468
sf_slice,synth_cells,28863
sf_slice,timed_endpoints,40356
sf_slice,wire_length_um,259017
sf_slice_eco,bench_bisnp_wait_cycles,6
sf_slice_eco,bench_cycles,11686
sf_slice_eco,bench_lookup_latency_cycles,10
sf_slice_eco,bench_march_from_ns,2413
sf_slice_eco,bench_march_to_ns,27515
sf_slice_eco,bench_slice_evictions_per_kcycle,84
sf_slice_eco,cell_area_um2,5161.89
sf_slice_eco,core_area_um2,20256.9
sf_slice_eco,die_area_um2,20256.9
sf_slice_eco,excepted_endpoints,0
sf_slice_eco,exceptions,7
sf_slice_eco,hold_slack_ns,0.014023
sf_slice_eco,period_ns,1.111
sf_slice_eco,power_mw,13.4997
sf_slice_eco,setup_slack_ns,0.032824
sf_slice_eco,synth_cells,30400
sf_slice_eco,timed_endpoints,40848
sf_slice_eco,wire_length_um,325327
sf_top,bench_cycles,11769
sf_top,bench_lookup_latency_cycles,10
sf_top,bench_march_from_ns,2413
sf_top,bench_march_to_ns,27515
sf_top,bench_slice_evictions_per_kcycle,85
sf_top,cell_area_um2,3320.32
sf_top,core_area_um2,24349.9
sf_top,die_area_um2,209830
sf_top,excepted_endpoints,2020
sf_top,exceptions,16
sf_top,hold_slack_ns,0.014807
sf_top,max_delays_ns,1.111
sf_top,period_ns,1.111
sf_top,power_mw,113.514
sf_top,setup_slack_ns,0.07259
sf_top,synth_cells,16510
sf_top,timed_endpoints,38594
sf_top,wire_length_um,492282
sf_top_eco,bench_bisnp_wait_cycles,6
sf_top_eco,bench_cycles,11686
sf_top_eco,bench_lookup_latency_cycles,10
sf_top_eco,bench_march_from_ns,2413
sf_top_eco,bench_march_to_ns,27515
sf_top_eco,bench_slice_evictions_per_kcycle,84
sf_top_eco,cell_area_um2,3377.15
sf_top_eco,core_area_um2,24349.9
sf_top_eco,die_area_um2,209830
sf_top_eco,excepted_endpoints,2020
sf_top_eco,exceptions,16
sf_top_eco,hold_slack_ns,0.014808
sf_top_eco,max_delays_ns,1.111
sf_top_eco,period_ns,1.111
sf_top_eco,power_mw,115.165
sf_top_eco,setup_slack_ns,0.029358
sf_top_eco,synth_cells,16484
sf_top_eco,timed_endpoints,38594
sf_top_eco,wire_length_um,522099
