name,figure,value
tex_bank,bench_hit_latency_cycles,11
tex_bank,bench_peak_quads_per_kcycle,1000
tex_bank,cell_area_um2,2925.32
tex_bank,core_area_um2,16489.4
tex_bank,die_area_um2,17052.8
tex_bank,excepted_endpoints,1458
tex_bank,exceptions,2
tex_bank,hold_slack_ns,0.013915
tex_bank,max_delays_ns,10.76
tex_bank,period_ns,1
tex_bank,power_mw,39.9732
tex_bank,setup_slack_ns,0.065591
tex_bank,synth_cells,12042
tex_bank,timed_endpoints,19748
tex_bank,wire_length_um,192222
tex_bank_a1,bench_hit_latency_cycles,11
tex_bank_a1,bench_peak_quads_per_kcycle,1000
tex_bank_a1,cell_area_um2,2925.32
tex_bank_a1,core_area_um2,16489.4
tex_bank_a1,die_area_um2,17052.8
tex_bank_a1,excepted_endpoints,0
tex_bank_a1,exceptions,1
tex_bank_a1,hold_slack_ns,0.013915
tex_bank_a1,period_ns,1
tex_bank_a1,power_mw,39.9733
tex_bank_a1,setup_slack_ns,0.065296
tex_bank_a1,synth_cells,12125
tex_bank_a1,timed_endpoints,19748
tex_bank_a1,wire_length_um,192252
tex_cache,bench_hit_latency_cycles,11
tex_cache,bench_peak_quads_per_kcycle,1000
tex_cache,cell_area_um2,10531.1
tex_cache,core_area_um2,195355
tex_cache,die_area_um2,195364
tex_cache,excepted_endpoints,371
tex_cache,exceptions,12
tex_cache,hold_slack_ns,0.009167
tex_cache,max_delays_ns,11
tex_cache,period_ns,1
tex_cache,power_mw,198.373
tex_cache,setup_slack_ns,0.028399
tex_cache,synth_cells,43894
tex_cache,timed_endpoints,38784
tex_cache,wire_length_um,1.07009e+06
tex_cache_a1,bench_hit_latency_cycles,11
tex_cache_a1,bench_peak_quads_per_kcycle,1000
tex_cache_a1,cell_area_um2,10531.1
tex_cache_a1,core_area_um2,195355
tex_cache_a1,die_area_um2,195364
tex_cache_a1,excepted_endpoints,371
tex_cache_a1,exceptions,12
tex_cache_a1,hold_slack_ns,0.009161
tex_cache_a1,max_delays_ns,11
tex_cache_a1,period_ns,1
tex_cache_a1,power_mw,198.374
tex_cache_a1,setup_slack_ns,0.028399
tex_cache_a1,synth_cells,43894
tex_cache_a1,timed_endpoints,38786
tex_cache_a1,wire_length_um,1.07009e+06
tex_coalescer,bench_hit_latency_cycles,11
tex_coalescer,bench_peak_quads_per_kcycle,1000
tex_coalescer,cell_area_um2,3748.56
tex_coalescer,core_area_um2,7264.47
tex_coalescer,die_area_um2,7745.26
tex_coalescer,excepted_endpoints,0
tex_coalescer,exceptions,1
tex_coalescer,hold_slack_ns,0.01014
tex_coalescer,period_ns,1
tex_coalescer,power_mw,7.16193
tex_coalescer,setup_slack_ns,0.035836
tex_coalescer,synth_cells,20484
tex_coalescer,timed_endpoints,14610
tex_coalescer,wire_length_um,196258
tex_coalescer_a1,bench_hit_latency_cycles,11
tex_coalescer_a1,bench_peak_quads_per_kcycle,1000
tex_coalescer_a1,cell_area_um2,3748.56
tex_coalescer_a1,core_area_um2,7264.47
tex_coalescer_a1,die_area_um2,7745.26
tex_coalescer_a1,excepted_endpoints,0
tex_coalescer_a1,exceptions,1
tex_coalescer_a1,hold_slack_ns,0.01014
tex_coalescer_a1,period_ns,1
tex_coalescer_a1,power_mw,7.16197
tex_coalescer_a1,setup_slack_ns,0.035833
tex_coalescer_a1,synth_cells,20400
tex_coalescer_a1,timed_endpoints,14614
tex_coalescer_a1,wire_length_um,196385
