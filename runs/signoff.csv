name,figure,value
sf_slice,bench_cycles,10699
sf_slice,bench_lookup_latency_cycles,10
sf_slice,bench_slice_evictions_per_kcycle,85
sf_slice,cell_area_um2,5057.63
sf_slice,core_area_um2,20896.2
sf_slice,die_area_um2,20896.2
sf_slice,excepted_endpoints,0
sf_slice,exceptions,7
sf_slice,hold_slack_ns,0.013364
sf_slice,period_ns,1.111
sf_slice,power_mw,13.7622
sf_slice,setup_slack_ns,0.099209
sf_slice,synth_cells,29154
sf_slice,timed_endpoints,40266
sf_slice,wire_length_um,264309
sf_top,bench_cycles,10699
sf_top,bench_lookup_latency_cycles,10
sf_top,bench_slice_evictions_per_kcycle,85
sf_top,cell_area_um2,3290.49
sf_top,core_area_um2,24692.9
sf_top,die_area_um2,215514
sf_top,excepted_endpoints,2020
sf_top,exceptions,20
sf_top,hold_slack_ns,0.014948
sf_top,max_delays_ns,1.111
sf_top,period_ns,1.111
sf_top,power_mw,117.242
sf_top,setup_slack_ns,0.068999
sf_top,synth_cells,16509
sf_top,timed_endpoints,38578
sf_top,wire_length_um,494574
