source [file dirname [info script]]/common.tcl

read_stage place
read_constraints
set_layers
estimate_parasitics -placement

# views of the placed partition, so the top can go ahead before routing; the timing view
# has ideal clocks and estimated wires
file mkdir $stage_dir
write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
write_timing_model -library_name ${level}_ss $stage_dir/$level.lib
