# B0, the 1.1 GHz speed grade (specification, Speed grade B0)
# outline
set die_side 442.0
# bank 3 stands flush on the south edge, so the core fills the die
set core_margin 0.0
set block_halo 1.08
# a rail closer than this to the notch edge gets no via from the grid
set notch_rail_clearance 0.1
set grid_halo 0.54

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
set clock_layers M4-M7
set top_layer M7

# scan and spares
# the top's core_clk flops are spread over all 22 core_clk chains, behind the partitions'
# own chains on 0 to 19, so that every chain comes out near one length
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21} ring_clk {22}}
set spare_share 0.03
# Groups are sized for the finished layout, at half a point over the share. Its cells other
# than spares outgrow those at spare insertion by this factor, 8,012.6 to 9,012.7 um2 in the
# first run with the crosstalk cures off (1.28 with them, release run of 81564c6).
set spare_target 0.035
set spare_growth 1.13
set spare_reach 25.0
# a spare group whose place lies over a partition after global placement goes beside it
# (flow/spares.tcl); group 282 of the layout of 74e0a91 was split over u_bank2's sides
set spare_places_in_rows 1
# Repair buffered the tie nets of 12 of the top's spare cells in release 1.1, which the spare
# check then counts as used, so B0 keeps repair off the tie nets as well as the spare cells.
set spare_ties_kept 1

# placement
# The u_bank3 relays stand in the junction, beside the bank's pins, so that each bus's long
# half is a full cycle of the top's own. The fill relay splits its bus from the L2 arbiter at
# the west end of the south strip, halfway to the bank.
set relay_places {
  {u_bank3_response_relay.*} {[box_x2 u_bank2]+1.5 2 [box_x1 u_bank3]-1.5 58}
  {u_bank3_request_relay.* u_bank3_credit_relay.* u_bank3_head_relay.* u_bank3_invalidate_relay.*
    u_bank3_l2_relay.* u_bank3_l2_credit_relay.*} {[box_x2 u_bank2]+1.5 58 [box_x1 u_bank3]-1.5 [box_y2 u_bank3]-2}
  {u_bank3_fill_relay.*} {[box_x1 u_bank2]+2 2 [box_x1 u_bank2]+60 [box_y1 u_bank2]-2}
}
# at 0.75 the crossbar region packed its own wiring into the gcells where the buses enter it
set place_density 0.60
set setup_margin 0
# the fill and response buses cross the die, so long wires get repeaters before timing repair
set max_wire_length 150

# clock tree
# The top's tree reaches each partition's clock pin earlier than the top's own registers by
# the insertion delay in that partition's timing view, which the tree builder reads. Its own
# insertion delay comes from registers some 600 um from the clock pin, and it came out
# between 556 and 682 ps over the floorplan runs of the 442 um outline.
set clock_insertion_delay 620
set clock_insertion_tolerance 70
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 40
# The routes slowed the crowded regions' clock nets more than the open ones', and the top of
# the layout of 5f334bc ended at 66.3 ps of register skew, with three long paths between the
# crossbar and the banks missing setup by 63 to 91 ps on it, so the leaves clocked more than
# 12 ps ahead of the mean take a buffer at their driver, as in C0.
set clock_leaf_balance {12 BUFx12f_ASAP7_75t_R}
# In a layout of 5f334bc, with the L2 credit registers held at the pins, the tree came out at
# 540.7 ps, short of the stated 620 ps by more than its 70 ps, so two buffers at the root add
# some 45 ps to every register and partition pin alike.
set clock_root_delay_cells {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# repair after the tree
set cts_setup_margin 0
set hold_margin 10
# the kit's delay cells are barred with the other fractional sizes, and hold repair needs them
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
# port cells stand in the first microns of the core, in the strip beside u_coalescer too
set port_cell_inset 1.0
set partition_masters {tex_bank tex_coalescer}
# In the shift mode scan_in[20] missed hold by 73 ps and ring_rst_n, which reaches the ring
# registers' resets directly there, missed removal by 65 ps at SS. The flow's constraints cut
# both, so each gets a delay cell. With one cell each, scan_in[20] into its first flop still
# missed hold by 3.1 ps and ring_rst_n missed removal by 0.9 ps at FF in the shift mode (the
# layout with the status_clear budget), so those two get a second cell in series. With the
# spare groups moved off the partitions (layout of 6605a70), scan_in[21] into its first flop
# missed hold by 0.28 ps at FF in the shift mode by flat timing, so it takes a second cell too.
set shift_hold_ports {scan_in[20] 2 scan_in[21] 2 scan_in[22] 1 ring_rst_n 2}
# core_rst_n missed removal at its synchronizer by 14.4 ps at SS in the shift mode (release run
# of 756d05d), but it also gates l2_req_valid within 450 ps in the functional mode, which a cell
# at the port would break, so its delay cell stands in front of the synchronizer's reset pins
set shift_hold_loads {core_rst_n {u_core_reset_sync.stage*/RESETN}}
# a delay cell goes only on an input with this much setup slack, the cell's 105 ps at SS and a margin
set port_hold_setup_reserve 130

# global and detailed route
set route_adjustments {M2 0.3 M3 0.15 M4-M7 0.1}
# The router's extraction read setup 5.5 ps better than sign-off's on the L2 fill inputs
# (+0.3 against -5.2 ps at SS, release run of 756d05d), so repair on the global routes keeps
# a margin of twice that.
# B0: in the first B0 layout (flow of f06fd7f) the flow's extraction read the L2 credit input
# into u_l2_arbiter.credit_overflow at +13.1 ps and sign-off at -1.0 ps, its reference register
# 16 ps later than the flow's, so repair on the global and the detailed routes keeps 25 ps.
set route_setup_margin 25
# After the status_clear budget moved the placement, global routing stalled with 54 gcell
# edges each one track over, scattered over the crossbar region (7 in the release run of
# 756d05d); detailed routing takes those, and its violations are judged after fill.
set route_overflow_limit 60
# Detailed routing of the clock nets took one scan path from +23.1 ps of hold at SS on the
# global routes to -0.1 ps, so hold is repaired once more on the detailed routes. At a margin
# of 10 ps that repair found 216 endpoints and put in 1,881 cells, whose routing failed. At
# any margin of 0 or more it also pads endpoints whose hold is narrow but met: at 4 ps, on the
# layout with the L2 port registers and the spares moved off the partitions, it found no miss
# and padded 747 endpoints with 440 buffers, and the port's fill data registers ended at -2.9 ps
# of setup at SS. The detailed routes are now extracted as sign-off extracts them, so the
# margin that covered the difference goes, and only real misses are mended, as in C0.
set eco_hold_margin -0.01
# On that layout the worst five setup paths, all from l2_fill_data into the port's registers,
# missed by up to 2.7 ps through a port delay cell each, with 25 ps of hold left at FF. The
# stage swaps such cells on paths under 5 ps of setup to the LVT flavor where 5 ps of hold
# stays (flow/hold_eco.tcl).
set eco_port_hold_swap {L 5 5}
# With the segments behind the partition chains, detailed routing left two L2 fill inputs at
# -0.6 and -0.1 ps of setup at SS by the router's extraction, which reads those inputs some
# 5.5 ps better than sign-off, so setup is repaired on the detailed routes too, to this margin.
set eco_setup_margin 25
# The detailed routes are extracted as sign-off extracts them, and the port reference is
# picked again on their parasitics, which moved every L2 input by 2 ps (release 1.2).
set signoff_extraction 1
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
