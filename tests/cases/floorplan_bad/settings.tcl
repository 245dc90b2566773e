# a floorplan that breaks every rule of the check at least once
set target_utilization 0.60
set sram_halo_pin_side 1.0
set sram_halo 0.2
set pin_layers_vertical_edges {M3 M4}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set scan_chains {core_clk {0}}
set spare_share 0.01
set spare_reach 40.0
set spare_anchor_net u_tag_loop.stall_fill_full
