# C0, B0 with one 256x256 sram a bank (specification, Derivative C0)
# floorplan
set target_utilization 0.54
# the rows hold the sram and its halo, and the width follows from the utilization
set core_rows 316
set core_margin 1.08
set growth_allowance 0.10
set sram_master fakeram7_256x256
set sram_placement single

# sram keep-outs
set sram_halo_pin_side 3.0
set sram_halo 1.08

# pins and layers
# the bank's pins stay on M4, as in B0, whose mirrored u_bank0 could not keep the M4 and the
# M6 tracks at once
set pin_layers_vertical_edges {M4}
set pin_layers_horizontal_edges {M5}
# the response pins take the south end of the west edge, beside the sram's read data pins
# (y 0 to 37 um of the macro), and the north end once mirrored; the group needs about 26.5 um
set response_pin_span 0.35
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# scan and spares
set scan_chains {core_clk {0 1 2 3}}
set spare_share 0.03
# Groups are sized for the finished layout, at half a point over the share. Its cells other
# than spares outgrow those at spare insertion by this factor (2,494.1 to 2,834.5 um2 in the
# release run of 81564c6).
set spare_target 0.035
set spare_growth 1.14
set spare_reach 25.0
# Repair buffered the tie nets of 12 of the top's spare cells in release 1.1, which the spare
# check then counts as used, so B0 keeps repair off the tie nets as well as the spare cells.
set spare_ties_kept 1
set spare_anchor_net u_tag_loop.stall_fill_full

# placement
set place_density 0.45

# B0 has the A1 stall term in its RTL, so the tag compare paths keep no reserve
set setup_margin 20
set max_wire_length 0

# clock tree
# insertion delay is the mean latency at the registers at the slow corner, and the top reads
# it back from the partition's timing view
# C0's own target (specification, Derivative C0): the bank is two thirds of B0's in each
# direction, and B0's tree came out at 247 to 268 ps before its root delay cells
set clock_insertion_delay 260
set clock_insertion_tolerance 30
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 30
# Clock cells whose registers lie further than this off the mean are moved after the SRAMs
# join the tree. The SRAM buffers load leaf nets that the builder balanced without them.
set clock_balance_limit 10
# stage delay of the smallest tree buffer at SS, the least early offset worth a buffer
set clock_buffer_delay 34
set clock_size_ladder {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}

# repair after the tree
set cts_setup_margin 20
set hold_margin 20
# the kit's delay cells are barred with the other fractional sizes, and hold repair needs them
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
# a delay cell goes only on an input with this much setup slack, the cell's 105 ps at SS and a margin
set port_hold_setup_reserve 130

# srams are clocked this far ahead of the registers at the slow corner
set sram_clock_lead 30
# Each sram has a clock gate of its own in B0, enabled by its ce, because the memory's view
# charges every clock edge. The tree stage hangs the gate where the sram's buffer went, and
# the gate drives the 25 fF clock pin through this buffer.
set sram_clock_gates 1
set sram_gate_driver BUFx6f_ASAP7_75t_R
set sram_gate_feed BUFx12f_ASAP7_75t_R
# the gate and its buffer take about two tree stages, so the hookup may climb further
set sram_hoist_steps 8

# The first tree came out at 237 ps after the tree stage and 220 ps when routed, under the
# 230 ps floor of its target. Its root takes two delay cells: three gave 290 ps at the tree
# stage, 18 ps a cell.
set clock_root_delay_cells {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# global and detailed route
set route_adjustments {M2 0.3 M3 0.15 M4-M6 0.1}
set route_setup_margin 60
# The scan enable's buffers to the fill data register were left 2 to 3% over the slew limit
# at sign-off, since case analysis holds scan_en in the flow and repair passed them over.
set repair_held_ports {scan_en}
set route_overflow_limit 10
# Detailed routing of the clock nets took hold at FF from +9.2 ps on the global routes to
# -16.8 ps, and from +0.5 to -8.3 ps with the balanced tree, so hold is repaired once more on
# the detailed routes, as at the top.
set eco_hold_margin 10
# the detailed routes are extracted as sign-off extracts them, so setup on them is repaired to
# a margin sized from C0's own difference to sign-off (runs/c0_margins.rst)
set eco_setup_margin 5
set signoff_extraction 1
# regions whose track use global routing reports, found from the placed sram
set route_regions {
  logic {0 0 [box_x1 u_data.u_sram.u_ram] [die_y2]}
  read_band {0 0 [box_x1 u_data.u_sram.u_ram] [expr {[box_y1 u_data.u_sram.u_ram] + 37.0}]}
  write_band {0 [expr {[box_y1 u_data.u_sram.u_ram] + 40.0}] [box_x1 u_data.u_sram.u_ram] [expr {[box_y1 u_data.u_sram.u_ram] + 76.0}]}
}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
