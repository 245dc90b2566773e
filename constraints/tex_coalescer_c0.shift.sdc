set core_period 10000
set shift_mode 1
source [file join [file dirname [info script]] tex_coalescer_c0.sdc]
