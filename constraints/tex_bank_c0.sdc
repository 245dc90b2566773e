create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# scan_en opens every clock gate and selects the scan path, so it is held per mode
set_case_analysis $shift_mode [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# partition budgets: the top's share O of the B0 cycle (specification, Speed grade B0),
# 650 ps of 1,000 in A0 and A1, scaled with the period
set partition_budget 590
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set partition_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_reference -max $partition_budget $partition_inputs
set_input_delay {*}$core_reference -min 0 $partition_inputs
set_output_delay {*}$core_reference -max $partition_budget [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]

# B0 carries the A1 stall term in its RTL, so the paths through the hit and sector-valid nets
# keep no reserve beyond the clock's own setup check
