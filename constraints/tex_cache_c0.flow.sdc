# The layout flow times the functional mode with scan_en left free. The shift paths then
# get hold repair with the functional ones, and the scan-enable net, which is no longer a
# constant, gets its buffer tree from design repair.
set scan_enable_free 1
source [file join [file dirname [info script]] tex_cache_c0.func.sdc]

# Every scan output leaves through an AND with scan_en, which the functional mode holds low,
# so only the flow, with scan_en free, sees paths to them, and it cuts those. In the shift
# mode they are timed. B0's coalescer has the A1 status_clear register in its RTL, so its
# timing view times that pin and the top needs no bound of its own on it.
set_false_path -to [concat $core_scan_out $ring_scan_out]
