# outline
set die_side 442.0
# bank 3 stands flush on the south edge, so the core fills the die
set core_margin 0.0
set block_halo 1.08

# regions and channels of the floorplan table
set coalescer_inset 3.0
set west_channel 12.0
# the west region beside the coalescer carries the buses from the north into the crossbar
# region, and its south end holds no cells
set west_region 16.5
set bus_mouth_height 30.0
set south_strip 36.0
set lower_bank_channel 12.0
set upper_bank_channel 6.0
# the bank column ends at the notch, so the junction is reached through the south strip alone
set east_channel 0.0
# rows of the junction keep 14 um between the partition keep-outs, or they get no taps
set junction_width 24.0
set texel_span 165.0
set coalescer_gap 28.0
set least_l2_region 26.0
set least_ring_region 33.0
set least_response_opening 27.0

# pins and layers
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M7
set clock_layers M5-M7
set top_layer M7

# scan and spares
set scan_chains {core_clk {20 21} ring_clk {22}}
set spare_share 0.03
set spare_margin 0.15
set spare_reach 25.0

# placement
# at 0.75 the crossbar region packed its own wiring into the gcells where the buses enter it
set place_density 0.60
set setup_margin 0
# the fill and response buses cross the die, so long wires get repeaters before timing repair
set max_wire_length 150

# clock tree
# The top's tree reaches each partition's clock pin earlier than the top's own registers by
# the insertion delay in that partition's timing view. Its own insertion delay is the trunk
# to the farthest tap, about 540 um and eleven stages east of the pin, and the gated trees of
# a region below it.
set clock_insertion_delay 580
set clock_insertion_tolerance 60
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set clock_balance_limit 10
# stage delay of the smallest tree buffer at the slow corner, for the first estimate of a padding
set clock_buffer_delay 34
set clock_size_ladder {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set cts_max_skew 40
# Whole padding buffers leave two branches up to a 34 ps stage apart, and the gated trees of
# one tap spread by up to 30 ps, so the tree may leave 65 ps by the estimate.
set clock_tree_skew_limit 65

# trunk from the clock pin: up the west region's logic strip, and east along the south strip
# to the junction and the band
set clock_trunk_port core_clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_span 120
set clock_trunk {
  spine_south  root         {[expr {[box_x1 u_bank1] - $west_region / 2}] [expr {[box_y1 u_coalescer] / 2}]}
  spine_middle spine_south  {[expr {[box_x1 u_bank1] - $west_region / 2}] [expr {([box_y1 u_coalescer] + [box_y2 u_coalescer]) / 2}]}
  spine_north  spine_middle {[expr {[box_x1 u_bank1] - $west_region / 2}] [box_y2 u_coalescer]}
  strip        root         {[expr {([box_x1 u_bank2] + [box_x2 u_bank2]) / 2}] [expr {[box_y1 u_bank2] / 2}]}
  junction     strip        {[expr {([box_x2 u_bank2] + [box_x1 u_bank3]) / 2}] [expr {[box_y1 u_bank2] / 2}]}
  band         junction     {[expr {([box_x2 u_bank2] + [box_x1 u_bank3]) / 2}] [expr {([box_y2 u_bank3] + 0.3 * [die_y2]) / 2}]}
}
# The partitions must be clocked their own insertion delay ahead of the top's registers, so
# each takes its pin's branch from the earliest node that reaches it without a detour.
set clock_partition_nodes {
  u_bank2     spine_south
  u_coalescer spine_south
  u_bank1     spine_middle
  u_bank0     spine_middle
  u_bank3     junction
}
# one tap for each region, fed from a trunk node; a sink goes to the first region that holds it
set clock_taps {
  crossbar_south root         {0 0 [box_x1 u_bank2] [expr {[box_y1 u_coalescer] / 2}]}
  crossbar_north spine_south  {0 [expr {[box_y1 u_coalescer] / 2}] [box_x1 u_bank2] [box_y1 u_coalescer]}
  west           spine_middle {0 [box_y1 u_coalescer] [box_x1 u_bank1] [box_y2 u_coalescer]}
  north          spine_north  {0 [box_y2 u_coalescer] [box_x2 u_bank0] [die_y2]}
  south_strip    strip        {[box_x1 u_bank2] 0 [box_x2 u_bank2] [box_y1 u_bank2]}
  junction       junction     {[box_x2 u_bank2] 0 [box_x1 u_bank3] [die_y2]}
  east           band         {[box_x1 u_bank3] 0 [die_x2] [die_y2]}
}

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
set route_adjustments {M2 0.3 M3 0.15 M4-M7 0.1}
set route_setup_margin 0
set route_overflow_limit 10
# regions whose track use global routing reports, found from the placed partitions
set route_regions {
  crossbar {0 0 [box_x1 u_bank2] [box_y1 u_coalescer]}
  west_channel {[box_x2 u_coalescer] [box_y1 u_coalescer] [box_x1 u_bank1] [box_y2 u_coalescer]}
  south_strip {[box_x1 u_bank2] 0 [box_x2 u_bank2] [box_y1 u_bank2]}
  junction {[box_x2 u_bank2] 0 [box_x1 u_bank3] [box_y2 u_bank3]}
  over_coalescer {[box_x1 u_coalescer] [box_y1 u_coalescer] [box_x2 u_coalescer] [box_y2 u_coalescer]}
  bank1_bank2_channel {[box_x1 u_bank1] [box_y2 u_bank2] [box_x2 u_bank1] [box_y1 u_bank1]}
  bank0_bank1_channel {[box_x1 u_bank0] [box_y2 u_bank1] [box_x2 u_bank0] [box_y1 u_bank0]}
  l2 {0 [box_y2 u_bank0] [box_x2 u_bank0] [die_y2]}
  ring {[box_x2 u_bank3] 0 [die_x2] [box_y2 u_bank3]}
}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
