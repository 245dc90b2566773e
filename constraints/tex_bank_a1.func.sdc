set core_period 1000
set shift_mode 0
source [file join [file dirname [info script]] tex_bank_a1.sdc]
