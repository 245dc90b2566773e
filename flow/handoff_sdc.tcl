source [file dirname [info script]]/common.tcl

set source_dir $::env(SOURCE_DIR)

read_block_views
read_db $source_dir/$level.odb
foreach corner $corners {
  read_spef -corner $corner $source_dir/$level.spef
}

# the port budgets refer to a register near the mean clock arrival, so the constraints are
# read once the extracted tree is in place, and written out with that register named
set ::clock_tree_built 1
read_constraints
write_sdc $::env(VIEW_DIR)/$level.$::env(MODE).sdc

# the constraints this view was written from, for the manifest
set record [open $stage_dir/constraints_$level.$::env(MODE).sdc.txt w]
puts $record $::env(SDC)
close $record
