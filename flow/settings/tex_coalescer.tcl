# floorplan
set target_utilization 0.50
set core_rows 667
set core_margin 1.08
set growth_allowance 0.10

# pins and layers
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan and spares
set scan_chains {core_clk {0 1 2 3}}
set spare_share 0.03
set spare_margin 0.15
set spare_reach 25.0

# placement
set place_density 0.58
set setup_margin 0
set max_wire_length 0
