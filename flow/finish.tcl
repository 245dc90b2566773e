source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl

read_block_views
# the routed database, or the one that hold repair on the detailed routes made from it
read_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "route"}]
set ::clock_tree_built 1
read_constraints
set_layers

set block [ord::get_db_block]
file mkdir $stage_dir
file delete $stage_dir/timing.txt

# final database, netlist and abstract
# the netlist leaves out taps, decaps and fillers, which have no logic
save_stage
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master || [$master getType] eq "CORE_SPACER"} {
    if {[$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $stage_dir/$level.v
if {$level in $::env(PARTITIONS)} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# extracted timing at every corner
extract_routed $stage_dir/$level.def $stage_dir/$level.spef
read_routed_parasitics $stage_dir/$level.spef
report_stage "final"
report_clocks "final"
report_figures
write_sdc $stage_dir/$level.sdc
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_path_$corner.txt
  report_checks -path_delay min -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_hold_path_$corner.txt
}
