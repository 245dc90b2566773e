name,figure,value
tex_bank,bench_hit_latency_cycles,11
tex_bank,bench_peak_quads_per_kcycle,1000
tex_bank,cell_area_um2,2824.04
tex_bank,core_area_um2,16489.4
tex_bank,die_area_um2,17052.8
tex_bank,excepted_endpoints,1458
tex_bank,exceptions,2
tex_bank,hold_slack_ns,0.009146
tex_bank,max_delays_ns,10.76
tex_bank,period_ns,1
tex_bank,power_mw,39.9654
tex_bank,setup_slack_ns,0.059732
tex_bank,synth_cells,12042
tex_bank,timed_endpoints,19752
tex_bank,wire_length_um,191756
tex_coalescer,bench_hit_latency_cycles,11
tex_coalescer,bench_peak_quads_per_kcycle,1000
tex_coalescer,cell_area_um2,3743.46
tex_coalescer,core_area_um2,7264.47
tex_coalescer,die_area_um2,7745.26
tex_coalescer,excepted_endpoints,0
tex_coalescer,exceptions,1
tex_coalescer,hold_slack_ns,0.006273
tex_coalescer,period_ns,1
tex_coalescer,power_mw,7.14644
tex_coalescer,setup_slack_ns,0.03341
tex_coalescer,synth_cells,20484
tex_coalescer,timed_endpoints,14614
tex_coalescer,wire_length_um,200576
