# floorplan
set target_utilization 0.54
set core_rows 422
set core_margin 1.08
set growth_allowance 0.10
set channel_width 20.0

# sram keep-outs
set sram_halo_pin_side 3.0
set sram_halo 1.08

# pins and layers
# u_bank0 is mirrored at the top, and no mirror maps the M4 and the M6 tracks onto
# themselves at once, so the bank's pins stay on M4
set pin_layers_vertical_edges {M4}
set pin_layers_horizontal_edges {M5}
# the response pins take the south end of the west edge, and the north end once mirrored
set response_pin_span 0.3
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan and spares
set scan_chains {core_clk {0 1 2 3}}
set spare_share 0.03
set spare_margin 0.15
set spare_reach 25.0
set spare_anchor_net u_tag_loop.stall_fill_full

# placement
set place_density 0.45

# reserve for the A1 stall term on the tag compare paths; repair aims at it everywhere,
# since those paths cannot be singled out without a timing exception
set reserve_nets {u_tag_loop.tag_hit u_tag_loop.sector_valid}
set reserve_slack 120
set setup_margin 120
set max_wire_length 0
