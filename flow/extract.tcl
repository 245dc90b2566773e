source [file dirname [info script]]/common.tcl

# parasitics of the routed database, in a session of their own, since extraction drops the
# router's patches from the database that it reads, and the next stage edits that database
read_stage route
file mkdir $stage_dir
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
