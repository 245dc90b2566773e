# C0, B0 with one 256x256 sram a bank (specification, Derivative C0)
# outline: the west leg (390.2 um) and the west column (390.3 um) bind, and the side is fixed
# at C0's RTL freeze
set die_side 391.0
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
set coalescer_gap 0.0
# B0's crossbar region below the coalescer, 74 x 193 um, whose cell density C0 keeps
set crossbar_area 14282.0
set least_l2_region 26.0
set least_ring_region 33.0
# u_bank0 stands unmirrored, so that its response pins face the west region some 40 um above
# the crossbar region, and the coalescer needs no opening below u_bank0's top
set bank0_orientation R0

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
# Repair buffered the tie nets of 12 of the top's spare cells in release 1.1, which the spare
# check then counts as used, so B0 keeps repair off the tie nets as well as the spare cells.
set spare_ties_kept 1

# placement
# The u_bank3 relays stand in the junction, beside the bank's pins, so that each bus's long
# half is a full cycle of the top's own. The fill relay splits its bus from the L2 arbiter at
# the west end of the south strip, halfway to the bank. In C0 the issue and credit relays
# stand there too: from the junction, the coalescer's issue buses to u_bank3 took repeaters
# at the junction's north end, beside the notch, and their wires then ran round the bank
# column through the south strip, some 300 um a stage, up to 0.34 ns of slew against
# 0.32 ns at sign-off (second layout).
set relay_places {
  {u_bank3_response_relay.*} {[box_x2 u_bank2]+1.5 2 [box_x1 u_bank3]-1.5 40}
  {u_bank3_head_relay.* u_bank3_invalidate_relay.* u_bank3_l2_relay.* u_bank3_l2_credit_relay.*}
    {[box_x2 u_bank2]+1.5 40 [box_x1 u_bank3]-1.5 [box_y2 u_bank3]-2}
  {u_bank3_fill_relay.* u_bank3_request_relay.* u_bank3_credit_relay.*} {[box_x1 u_bank2]+2 2 [box_x1 u_bank2]+60 [box_y1 u_bank2]-2}
}
# at 0.75 the crossbar region packed its own wiring into the gcells where the buses enter it
set place_density 0.60
set setup_margin 0
# the fill and response buses cross the die, so long wires get repeaters before timing repair
set max_wire_length 150

# clock tree
# The top's tree reaches each partition's clock pin earlier than the top's own registers by
# the insertion delay in that partition's timing view, which the tree builder reads. C0's
# registers lie some 530 um from the clock pin (specification, Clock-tree targets of C0).
set clock_insertion_delay 550
set clock_insertion_tolerance 70
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_skew 40
# The routes slowed the crowded regions' clock nets more than the open ones', and the top of
# release run bc4f908 ended at 48.8 ps of register skew against 40 ps, so the leaves clocked
# more than 12 ps ahead of the mean on the routed, extracted nets take a buffer at their
# driver (runs/c0_clock_skew.rst).
set clock_leaf_balance {12 BUFx12f_ASAP7_75t_R}
# The router of the last stage can leave a fault where its new routes meet crowded ones, and
# sign-off's drc and lvs fail on any (3 shorts along u_bank2's east edge on a head layout).
# The nets it names are routed again, up to three rounds, kept 0.2 um off a marker at a
# block's edge, and the stage fails on any fault left after fill.
set eco_route_retries {3 0.2}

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
# layout with the status_clear budget), so those two get a second cell in series.
set shift_hold_ports {scan_in[20] 2 scan_in[21] 1 scan_in[22] 1 ring_rst_n 2}
# core_rst_n missed removal at its synchronizer by 14.4 ps at SS in the shift mode (release run
# of 756d05d), but it also gates l2_req_valid within 450 ps in the functional mode, which a cell
# at the port would break, so its delay cell stands in front of the synchronizer's reset pins
set shift_hold_loads {core_rst_n {u_core_reset_sync.stage*/RESETN}}
# a delay cell goes only on an input with this much setup slack, the cell's 105 ps at SS and a margin
set port_hold_setup_reserve 130

# global and detailed route
set route_adjustments {M2 0.3 M3 0.15 M4-M7 0.1}
# C0 extracts its routes as sign-off does, and its first layout read the worst port path
# 1.9 ps better than sign-off and hold 0.1 ps worse (runs/c0_margins.rst), so repair on the
# global and the detailed routes keeps 5 ps
set route_setup_margin 5
# After the status_clear budget moved the placement, global routing stalled with 54 gcell
# edges each one track over, scattered over the crossbar region (7 in the release run of
# 756d05d); detailed routing takes those, and its violations are judged after fill.
set route_overflow_limit 60
# Hold is repaired once more on the detailed routes, where only real misses are mended. At any
# margin of 0 or more the repair also pads endpoints whose hold is narrow but met, which in the
# first layout took 392 cells, rerouted 1,232 nets and cost an L2 fill input 19.5 ps of setup
# (+14.3 ps before, -5.2 ps after), with hold at +7.7 ps before it.
set eco_hold_margin -0.01
set eco_setup_margin 5
# the detailed routes are extracted as sign-off extracts them, and the port reference is
# picked again on their parasitics
set signoff_extraction 1
# The channel between u_bank2 and u_bank1 ends 6 um above the notch, where wires could drop
# into the junction beside the bank column. In the first layout 24 nets from the crossbar
# region took that way to u_bank3's relays, 140 um in a channel that holds no repeater, and
# reached 0.49 ns of slew against 0.32 ns at sign-off, so the channel's east mouth is closed
# to the global routes and the buses keep to the south strip. Closed on M2 to M6 only, the
# mouth was still overflowed on the head's layouts by some ten repaired nets from the junction
# to the crossbar region, which climbed on M7 beside u_bank2's east edge, and the router left 4
# faults there (3 shorts at sign-off). Of three trials from the route stage, half the mouth's
# capacity routed clean after the last stage's retry but brought back the slew (0.42 ns on
# one of those nets), 0.75 left 6 faults, and closing M7 as well routed clean, with sign-off's
# slack, electrical, routing and lvs checks passing (runs/c0_clock_skew.rst).
set route_region_adjustments {
  {[expr {[box_x2 u_bank2] - 4.0}] [box_y2 u_bank2] [expr {[box_x2 u_bank2] + 1.08}] [box_y1 u_bank1]} {M2 M3 M4 M5 M6 M7} 1.0
}
# regions whose track use global routing reports, found from the placed partitions
set route_regions {
  crossbar {0 0 [box_x1 u_bank2] [box_y1 u_coalescer]}
  west_channel {[box_x2 u_coalescer] [box_y1 u_coalescer] [box_x1 u_bank1] [box_y2 u_coalescer]}
  bank0_response {[box_x2 u_coalescer] [box_y1 u_coalescer] [box_x1 u_bank0] [expr {[box_y1 u_bank0] + 31.0}]}
  south_strip {[box_x1 u_bank2] 0 [box_x2 u_bank2] [box_y1 u_bank2]}
  junction {[box_x2 u_bank2] 0 [box_x1 u_bank3] [box_y2 u_bank3]}
  over_coalescer {[box_x1 u_coalescer] [box_y1 u_coalescer] [box_x2 u_coalescer] [box_y2 u_coalescer]}
  bank1_bank2_channel {[box_x1 u_bank1] [box_y2 u_bank2] [box_x2 u_bank1] [box_y1 u_bank1]}
  bank0_bank1_channel {[box_x1 u_bank0] [box_y2 u_bank1] [box_x2 u_bank0] [box_y1 u_bank0]}
  l2 {0 [box_y2 u_bank0] [box_x2 u_bank0] [die_y2]}
  ring {[box_x2 u_bank3] 0 [die_x2] [box_y2 u_bank3]}
}
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
