# outline
set die_side 410.0
# bank 3 stands flush on the south edge, so the core fills the die
set core_margin 0.0
set block_halo 1.08

# regions and channels of the floorplan table
set coalescer_inset 3.0
set west_channel 12.0
set south_strip 16.0
set lower_bank_channel 12.0
set upper_bank_channel 6.0
# rows of the junction keep 14 um between the partition keep-outs, or they get no taps
set junction_width 17.0
set texel_span 165.0
set coalescer_gap 5.0
set least_l2_region 26.0
set least_ring_region 33.0
set least_response_opening 30.0

# pins and layers
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# scan and spares
set scan_chains {core_clk {20 21} ring_clk {22}}
set spare_share 0.03
set spare_margin 0.15
set spare_reach 25.0

# placement
# the crossbar closes only when it is kept compact against the texel pins
set place_density 0.75
set setup_margin 0
# the fill and response buses cross the die, so long wires get repeaters before timing repair
set max_wire_length 150
