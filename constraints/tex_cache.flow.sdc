# The layout flow times the functional mode with scan_en left free. The shift paths then
# get hold repair with the functional ones, and the scan-enable net, which is no longer a
# constant, gets its buffer tree from design repair.
set scan_enable_free 1
source [file join [file dirname [info script]] tex_cache.func.sdc]

# Every scan output now leaves through an AND with scan_en, which the functional mode holds
# low, so only the flow, with scan_en free, sees paths to them, and it cuts those. In the
# shift mode they are timed.
set_false_path -to [concat $core_scan_out $ring_scan_out]

# The coalescer's status_clear input has no load in A0 and a register in A1 (specification,
# Spare cells and the A1 respin), so the A0 partition's timing view gives the pin no arc and
# this net would go untimed. In the layout of 756d05d it ran 811 ps from its register, and the
# A1 top's sign-off found setup 43.3 ps short at SS there. The net keeps the partition's
# outside budget (specification, Partition port budgets) from the launching register's clock
# pin, so that the A1 partition, which meets its own 350 ps inside, closes at the top.
set_max_delay -ignore_clock_latency 650 -to [get_pins u_coalescer/status_clear]
