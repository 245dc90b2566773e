create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs appear here only in flat timing, which reads the banks as netlists, and their typical view carries twice the margin
set sram_cells [get_lib_cells -quiet */fakeram7_256x256]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# the test pins are held per mode, and scan_mode also bypasses both reset synchronizers
set_case_analysis $shift_mode [get_ports scan_mode]
if {![info exists scan_enable_free] || !$scan_enable_free} {
  # scan_en is held per mode as well, but left free in the flow's constraints
  set_case_analysis $shift_mode [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing reads the partitions as netlists, whose registers would then count into the mean
# arrival and move the reference some 100 ps early; it names the reference pins that the
# block's own timing chose instead, so that the ports keep the budgets of the block.
if {[info exists ::block_reference_pins]} {
  set core_reference [list -clock core_clk -reference_pin [get_pins [dict get $::block_reference_pins core_clk]]]
  set ring_reference [list -clock ring_clk -reference_pin [get_pins [dict get $::block_reference_pins ring_clk]]]
} else {
  set core_reference [at_mean_arrival core_clk]
  set ring_reference [at_mean_arrival ring_clk]
}

# scan chains by clock, chain 22 in the ring domain
set core_scan_in {}
set core_scan_out {}
for {set scan_chain 0} {$scan_chain < 22} {incr scan_chain} {
  lappend core_scan_in [get_ports "scan_in\[$scan_chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$scan_chain\]"]
}
set ring_scan_in [get_ports {scan_in[22]}]
set ring_scan_out [get_ports {scan_out[22]}]

# ring ports
set ring_inputs [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_reference -max 5000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# the ring node and the core register block trade toggles through two-flop synchronizers and hold their data until the toggle has been seen, so every crossing is bounded to one core cycle and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
