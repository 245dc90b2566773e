set core_period 10000
set ring_period 10000
set shift_mode 1
source [file join [file dirname [info script]] tex_cache_c0.sdc]

# every other port, the resets and scan pins included, keeps 3 ns outside
set core_inputs [get_ports {req_valid req_sector* req_word* l2_req_credit l2_fill_* core_rst_n}]
set core_outputs [get_ports {req_ready texel_* l2_req_valid l2_req_sector* l2_req_id*}]
set_input_delay {*}$core_reference -max 3000 [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_reference -min 0 [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_reference -max 3000 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_reference -min 0 [concat $core_outputs $core_scan_out]
set ring_rest [concat [get_ports ring_rst_n] $ring_scan_in]
set_input_delay {*}$ring_reference -max 3000 $ring_rest
set_input_delay {*}$ring_reference -min 0 $ring_rest
set_output_delay {*}$ring_reference -max 3000 $ring_scan_out
set_output_delay {*}$ring_reference -min 0 $ring_scan_out
