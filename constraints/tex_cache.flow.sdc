# The layout flow times the functional mode with scan_en left free. The shift paths then
# get hold repair with the functional ones, and the scan-enable net, which is no longer a
# constant, gets its buffer tree from design repair.
set scan_enable_free 1
source [file join [file dirname [info script]] tex_cache.func.sdc]
