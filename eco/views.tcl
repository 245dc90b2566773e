source [file dirname [info script]]/../flow/common.tcl

set final_dir $::env(FINAL_DIR)
read_db $final_dir/$level.odb

# the constraints without their input drivers and mode settings, as for the A0 views
set corner [lindex $corners 0]
set copy_dir $stage_dir/constraints_$corner
file mkdir $copy_dir
foreach sdc [glob [file dirname $::env(SDC)]/$level*.sdc] {
  set source [open $sdc]
  set target [open $copy_dir/[file tail $sdc] w]
  while {[gets $source line] >= 0} {
    set command [string trim $line]
    if {![string match "set_driving_cell *" $command] && ![string match "set_case_analysis *" $command]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
set ::env(SDC) $copy_dir/[file tail $::env(SDC)]

set ::clock_tree_built 1
read_constraints
read_spef $final_dir/$level.spef

# one corner per session
write_timing_model -library_name ${level}_$corner -corner $corner $stage_dir/${level}_$corner.lib
