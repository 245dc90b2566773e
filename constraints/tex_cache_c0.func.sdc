set core_period 909
set ring_period 10000
set shift_mode 0
source [file join [file dirname [info script]] tex_cache_c0.sdc]

# request and texel ports
set request_inputs [get_ports {req_valid req_sector* req_word*}]
set_input_delay {*}$core_reference -max 400 $request_inputs
set_input_delay {*}$core_reference -min 0 $request_inputs
set_output_delay {*}$core_reference -max 400 [get_ports {req_ready texel_*}]
set_output_delay {*}$core_reference -min 0 [get_ports {req_ready texel_*}]

# l2 ports
set l2_inputs [get_ports {l2_req_credit l2_fill_*}]
set l2_outputs [get_ports {l2_req_valid l2_req_sector* l2_req_id*}]
set_input_delay {*}$core_reference -max 550 $l2_inputs
set_input_delay {*}$core_reference -min 0 $l2_inputs
set_output_delay {*}$core_reference -max 550 $l2_outputs
set_output_delay {*}$core_reference -min 0 $l2_outputs

# scan pins carry no data while scan_en is low, so their paths are cut, and the delays only keep each pin on its chain's clock
set_input_delay {*}$core_reference -max 500 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 500 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ring_reference -max 5000 $ring_scan_in
set_input_delay {*}$ring_reference -min 0 $ring_scan_in
set_output_delay {*}$ring_reference -max 5000 $ring_scan_out
set_output_delay {*}$ring_reference -min 0 $ring_scan_out
set_false_path -from [concat $core_scan_in $ring_scan_in]

# core_rst_n is asserted asynchronously and released through its synchronizer, and every path from it, to the synchronizer clears and inputs and through the port gates, is bounded to one core cycle
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n likewise, bounded to one ring cycle because ring_out_valid spends half of that outside
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
