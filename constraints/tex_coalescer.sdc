create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en opens every clock gate and selects the scan path, so it is held per mode
set_case_analysis $shift_mode [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# partition budgets
# Each delay is the top's share of the cycle and the 40 ps of clock skew allowed between the
# two sides at SS, so the coalescer keeps the rest less the uncertainty (the specification's
# Partition port budgets).
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# every port
# The quad request needs 450 ps, the top's own 400 ps input delay, its pin wires and the
# skew, and keeps 650 ps. Its least delay stays 0 although these registers may be clocked up
# to 50 ps after the top's at FF, because the flow holds these ports to 50 ps of hold slack.
set partition_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_reference -max 650 $partition_inputs
set_input_delay {*}$core_reference -min 0 $partition_inputs
set_output_delay {*}$core_reference -max 650 [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]

# req_ready passes the top's reset gate on its way to the 400 ps output delay
set_output_delay {*}$core_reference -max 730 [get_ports req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports req_ready]

# credit and retire
set register_inputs [get_ports {issue_credit* quad_retire}]
set_input_delay {*}$core_reference -max 760 $register_inputs
set_input_delay {*}$core_reference -min 0 $register_inputs

# control
set control_inputs [get_ports {rst_n block status_clear}]
set_input_delay {*}$core_reference -max 740 $control_inputs
set_input_delay {*}$core_reference -min 0 $control_inputs

# issue and record
set issue_outputs [get_ports {issue_valid* issue_addr* issue_mask* issue_quad* rec_*}]
set_output_delay {*}$core_reference -max 800 $issue_outputs
set_output_delay {*}$core_reference -min 0 $issue_outputs

# status
set status_outputs [get_ports {idle status_replay_full}]
set_output_delay {*}$core_reference -max 820 $status_outputs
set_output_delay {*}$core_reference -min 0 $status_outputs
