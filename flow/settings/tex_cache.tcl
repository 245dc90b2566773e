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

# clock tree
# The top's tree reaches each partition's clock pin earlier than the top's own registers by
# the insertion delay in that partition's timing view, which the tree builder reads. Its own
# insertion delay comes from registers some 560 um from the clock pin.
set clock_insertion_delay 600
set clock_insertion_tolerance 50
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 40

# repair after the tree
set cts_setup_margin 0
set hold_margin 10
# the kit's delay cells are barred with the other fractional sizes, and hold repair needs them
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
# a delay cell goes only on an input with this much setup slack, the cell's 105 ps at SS and a margin
set port_hold_setup_reserve 130

# global and detailed route
set route_adjustments {M2 0.3 M3 0.2 M4-M7 0.1}
set route_setup_margin 0
# regions whose track use global routing reports, found from the placed partitions
set route_regions {
  crossbar {0 0 [box_x1 u_bank2] [box_y1 u_coalescer]}
  west_channel {[box_x2 u_coalescer] [box_y1 u_coalescer] [box_x1 u_bank1] [box_y2 u_coalescer]}
  south_strip {[box_x1 u_bank2] 0 [box_x2 u_bank2] [box_y1 u_bank2]}
  junction {[box_x2 u_bank2] 0 [box_x1 u_bank3] [box_y2 u_bank3]}
  bank1_bank2_channel {[box_x1 u_bank1] [box_y2 u_bank2] [box_x2 u_bank1] [box_y1 u_bank1]}
  bank0_bank1_channel {[box_x1 u_bank0] [box_y2 u_bank1] [box_x2 u_bank0] [box_y1 u_bank0]}
  l2 {0 [box_y2 u_bank0] [box_x2 u_bank0] [die_y2]}
  ring {[box_x2 u_bank3] 0 [die_x2] [box_y2 u_bank3]}
}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
