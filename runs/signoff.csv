name,figure,value
tex_bank,bench_hit_latency_cycles,11
tex_bank,bench_peak_quads_per_kcycle,1000
tex_bank,cell_area_um2,2987.06
tex_bank,core_area_um2,16489.4
tex_bank,die_area_um2,17052.8
tex_bank,excepted_endpoints,1458
tex_bank,exceptions,2
tex_bank,hold_slack_ns,0.013728
tex_bank,max_delays_ns,10.76
tex_bank,period_ns,1
tex_bank,power_mw,40.0824
tex_bank,setup_slack_ns,0.061249
tex_bank,synth_cells,12042
tex_bank,timed_endpoints,19774
tex_bank,wire_length_um,192532
tex_bank_a1,bench_hit_latency_cycles,11
tex_bank_a1,bench_peak_quads_per_kcycle,1000
tex_bank_a1,cell_area_um2,2987.06
tex_bank_a1,core_area_um2,16489.4
tex_bank_a1,die_area_um2,17052.8
tex_bank_a1,excepted_endpoints,0
tex_bank_a1,exceptions,1
tex_bank_a1,hold_slack_ns,0.013729
tex_bank_a1,period_ns,1
tex_bank_a1,power_mw,40.0825
tex_bank_a1,setup_slack_ns,0.061249
tex_bank_a1,synth_cells,12125
tex_bank_a1,timed_endpoints,19774
tex_bank_a1,wire_length_um,192549
tex_bank_b0,bench_hit_latency_cycles,11
tex_bank_b0,bench_peak_quads_per_kcycle,1000
tex_bank_b0,cell_area_um2,2980.18
tex_bank_b0,core_area_um2,16489.4
tex_bank_b0,die_area_um2,17052.8
tex_bank_b0,excepted_endpoints,0
tex_bank_b0,exceptions,1
tex_bank_b0,hold_slack_ns,0.004262
tex_bank_b0,period_ns,0.909
tex_bank_b0,power_mw,34.0869
tex_bank_b0,setup_slack_ns,0.02189
tex_bank_b0,synth_cells,11892
tex_bank_b0,timed_endpoints,19786
tex_bank_b0,wire_length_um,191805
tex_bank_c0,bench_hit_latency_cycles,11
tex_bank_c0,bench_peak_quads_per_kcycle,1000
tex_bank_c0,cell_area_um2,2826.29
tex_bank_c0,core_area_um2,6869.45
tex_bank_c0,die_area_um2,10406.8
tex_bank_c0,excepted_endpoints,0
tex_bank_c0,exceptions,1
tex_bank_c0,hold_slack_ns,0.013644
tex_bank_c0,period_ns,0.909
tex_bank_c0,power_mw,32.615
tex_bank_c0,setup_slack_ns,0.054222
tex_bank_c0,synth_cells,11388
tex_bank_c0,timed_endpoints,18180
tex_bank_c0,wire_length_um,118096
tex_cache,bench_hit_latency_cycles,11
tex_cache,bench_peak_quads_per_kcycle,1000
tex_cache,cell_area_um2,9446.02
tex_cache,core_area_um2,195355
tex_cache,die_area_um2,195364
tex_cache,excepted_endpoints,351
tex_cache,exceptions,11
tex_cache,hold_slack_ns,0.010227
tex_cache,max_delays_ns,11
tex_cache,period_ns,1
tex_cache,power_mw,196.104
tex_cache,setup_slack_ns,0.021124
tex_cache,synth_cells,44232
tex_cache,timed_endpoints,39016
tex_cache,wire_length_um,1.03858e+06
tex_cache_a1,bench_hit_latency_cycles,11
tex_cache_a1,bench_peak_quads_per_kcycle,1000
tex_cache_a1,cell_area_um2,9446.02
tex_cache_a1,core_area_um2,195355
tex_cache_a1,die_area_um2,195364
tex_cache_a1,excepted_endpoints,351
tex_cache_a1,exceptions,11
tex_cache_a1,hold_slack_ns,0.010225
tex_cache_a1,max_delays_ns,11
tex_cache_a1,period_ns,1
tex_cache_a1,power_mw,196.105
tex_cache_a1,setup_slack_ns,0.021124
tex_cache_a1,synth_cells,44232
tex_cache_a1,timed_endpoints,39018
tex_cache_a1,wire_length_um,1.03858e+06
tex_cache_b0,bench_hit_latency_cycles,11
tex_cache_b0,bench_peak_quads_per_kcycle,1000
tex_cache_b0,cell_area_um2,9635.59
tex_cache_b0,core_area_um2,195355
tex_cache_b0,die_area_um2,195364
tex_cache_b0,excepted_endpoints,355
tex_cache_b0,exceptions,11
tex_cache_b0,hold_slack_ns,0.009076
tex_cache_b0,max_delays_ns,10.909
tex_cache_b0,period_ns,0.909
tex_cache_b0,power_mw,175.702
tex_cache_b0,setup_slack_ns,0.004083
tex_cache_b0,synth_cells,44689
tex_cache_b0,timed_endpoints,40101
tex_cache_b0,wire_length_um,1.04278e+06
tex_cache_c0,bench_hit_latency_cycles,11
tex_cache_c0,bench_peak_quads_per_kcycle,1000
tex_cache_c0,cell_area_um2,9220.92
tex_cache_c0,core_area_um2,152850
tex_cache_c0,die_area_um2,152881
tex_cache_c0,excepted_endpoints,355
tex_cache_c0,exceptions,11
tex_cache_c0,hold_slack_ns,0.002117
tex_cache_c0,max_delays_ns,10.909
tex_cache_c0,period_ns,0.909
tex_cache_c0,power_mw,167.613
tex_cache_c0,setup_slack_ns,0.00397
tex_cache_c0,synth_cells,44689
tex_cache_c0,timed_endpoints,40049
tex_cache_c0,wire_length_um,921049
tex_coalescer,bench_hit_latency_cycles,11
tex_coalescer,bench_peak_quads_per_kcycle,1000
tex_coalescer,cell_area_um2,3749.45
tex_coalescer,core_area_um2,7264.47
tex_coalescer,die_area_um2,7745.26
tex_coalescer,excepted_endpoints,0
tex_coalescer,exceptions,1
tex_coalescer,hold_slack_ns,0.00707
tex_coalescer,period_ns,1
tex_coalescer,power_mw,6.98757
tex_coalescer,setup_slack_ns,0.039386
tex_coalescer,synth_cells,20484
tex_coalescer,timed_endpoints,14618
tex_coalescer,wire_length_um,194637
tex_coalescer_a1,bench_hit_latency_cycles,11
tex_coalescer_a1,bench_peak_quads_per_kcycle,1000
tex_coalescer_a1,cell_area_um2,3749.45
tex_coalescer_a1,core_area_um2,7264.47
tex_coalescer_a1,die_area_um2,7745.26
tex_coalescer_a1,excepted_endpoints,0
tex_coalescer_a1,exceptions,1
tex_coalescer_a1,hold_slack_ns,0.00707
tex_coalescer_a1,period_ns,1
tex_coalescer_a1,power_mw,6.9876
tex_coalescer_a1,setup_slack_ns,0.039386
tex_coalescer_a1,synth_cells,20400
tex_coalescer_a1,timed_endpoints,14622
tex_coalescer_a1,wire_length_um,194758
tex_coalescer_b0,bench_hit_latency_cycles,11
tex_coalescer_b0,bench_peak_quads_per_kcycle,1000
tex_coalescer_b0,cell_area_um2,3876.56
tex_coalescer_b0,core_area_um2,7264.47
tex_coalescer_b0,die_area_um2,7745.26
tex_coalescer_b0,excepted_endpoints,0
tex_coalescer_b0,exceptions,1
tex_coalescer_b0,hold_slack_ns,0.006494
tex_coalescer_b0,period_ns,0.909
tex_coalescer_b0,power_mw,8.03569
tex_coalescer_b0,setup_slack_ns,0.007839
tex_coalescer_b0,synth_cells,21153
tex_coalescer_b0,timed_endpoints,14630
tex_coalescer_b0,wire_length_um,237669
tex_coalescer_c0,bench_hit_latency_cycles,11
tex_coalescer_c0,bench_peak_quads_per_kcycle,1000
tex_coalescer_c0,cell_area_um2,3894.45
tex_coalescer_c0,core_area_um2,7401.03
tex_coalescer_c0,die_area_um2,7873.65
tex_coalescer_c0,excepted_endpoints,0
tex_coalescer_c0,exceptions,1
tex_coalescer_c0,hold_slack_ns,0.008235
tex_coalescer_c0,period_ns,0.909
tex_coalescer_c0,power_mw,7.9945
tex_coalescer_c0,setup_slack_ns,0.012572
tex_coalescer_c0,synth_cells,21153
tex_coalescer_c0,timed_endpoints,14630
tex_coalescer_c0,wire_length_um,214467
