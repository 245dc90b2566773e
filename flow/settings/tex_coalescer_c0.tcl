# C0, B0 with one 256x256 sram a bank (specification, Derivative C0): B0's netlist, laid
# out again in the shape that C0's box needs
# floorplan
set target_utilization 0.50
# the west leg of the box bounds the width and the west column the height (specification,
# Derivative C0); at 645 rows the netlist asks for 787 sites
set core_rows 645
set core_margin 1.08
set growth_allowance 0.10

# pins and layers
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5}
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# each bank's issue pins face it, in the coalescer's own coordinates: u_bank0 has its request
# pins 72 to 128 um above the coalescer's south edge, and u_bank1 up to 35 um; u_bank2's and
# u_bank3's buses go on south
set issue_pin_spans {0 {72 128} 1 {2 35} 2 {2 35} 3 {2 35}}

# scan and spares
set scan_chains {core_clk {0 1 2 3}}
set spare_share 0.03
# Groups are sized for the finished layout, at half a point over the share. Its cells other
# than spares outgrow those at spare insertion by this factor (3,429.9 to 3,621.5 um2 in the
# release run of 81564c6).
set spare_target 0.035
set spare_growth 1.06
set spare_reach 25.0
# Repair buffered the tie nets of 12 of the top's spare cells in release 1.1, which the spare
# check then counts as used, so B0 keeps repair off the tie nets as well as the spare cells.
set spare_ties_kept 1

# placement
set place_density 0.58
set setup_margin 0
set max_wire_length 0

# clock tree
# insertion delay is the mean latency at the registers at the slow corner, and the top reads
# it back from the partition's timing view; the coalescer's builds gave 253 to 301 ps with the
# same tree settings, so its stated figure is the middle of that spread
set clock_insertion_delay 280
set clock_insertion_tolerance 40
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 30

# In C0's wider and shorter outline the first tree came out at 239.9 ps, under the 240 ps
# floor of its target, so its root takes two delay cells.
set clock_root_delay_cells {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# repair after the tree
set cts_setup_margin 20
set hold_margin 10
# the kit's delay cells are barred with the other fractional sizes, and hold repair needs them
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_cell HB4xp67_ASAP7_75t_R
# The request pins come straight from the top's pins, where there is no room for delay cells.
# The top balances its tree to the partitions at the slow corner, and at the fast corner,
# where its wires count for more, the coalescer's registers then stand some 40 ps late.
set port_hold_margins {req_* 50}
set port_buffer_cell BUFx2_ASAP7_75t_R
# a delay cell goes only on an input with this much setup slack, the cell's 105 ps at SS and a margin
set port_hold_setup_reserve 130

# global and detailed route
set route_adjustments {M2 0.3 M3 0.15 M4-M6 0.1}
set route_setup_margin 20
set route_overflow_limit 10
# The scan enable's net to the replay entries' clock gates reached 0.49 ns of slew against
# 0.32 ns at sign-off in C0's first coalescer (release run of bc4f908), since case analysis
# holds scan_en in the flow and repair passed its nets over.
set repair_held_ports {scan_en}
# regions whose track use global routing reports: the halves of the column
set route_regions {
  south_half {0 0 [die_x2] [expr {[die_y2] / 2}]}
  north_half {0 [expr {[die_y2] / 2}] [die_x2] [die_y2]}
}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
