set core_period 909
set shift_mode 0
source [file join [file dirname [info script]] tex_coalescer_c0.sdc]
