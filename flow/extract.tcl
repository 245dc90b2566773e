source [file dirname [info script]]/common.tcl

# parasitics of the routed database, in a session of their own, since extraction drops the
# router's patches from the database that it reads, and the next stage edits that database
read_stage route
file mkdir $stage_dir
extract_routed $::env(BUILD_DIR)/$level/route/$level.def $stage_dir/routed.spef
