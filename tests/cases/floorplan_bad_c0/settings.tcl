# a C0 bank whose one memory is turned to face the east edge, beside a B0 memory
set target_utilization 0.54
set sram_master fakeram7_256x256
set sram_placement single
set sram_halo_pin_side 3.0
set sram_halo 1.08
set pin_layers_vertical_edges {M4}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set scan_chains {core_clk {0}}
set spare_share 0.03
set spare_reach 25.0
set spare_anchor_net u_tag_loop.stall_fill_full
