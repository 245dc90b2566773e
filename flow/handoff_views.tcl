source [file dirname [info script]]/common.tcl

set corner [lindex $corners 0]
set source_dir $::env(SOURCE_DIR)
set view_dir $::env(VIEW_DIR)

# constraints without input drivers and mode settings
# A timing view counts the driving cell of the clock port into every arc, which the level
# above would then count twice, so the view is written from a copy of the constraints
# without it. The view serves both modes, so the test pins are left free, and the top's
# scan pins, which the functional mode cuts, keep their arcs for the shift mode.
set copy_dir $stage_dir/constraints_$corner
file mkdir $copy_dir
foreach sdc [glob [file dirname $::env(SDC)]/$level*.sdc] {
  set source [open $sdc]
  set target [open $copy_dir/[file tail $sdc] w]
  while {[gets $source line] >= 0} {
    set command [string trim $line]
    if {![string match "set_driving_cell *" $command] && ![string match "set_case_analysis *" $command]
        && ![string match "set_false_path *scan_*" $command]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
# the constraints this view is written from, for the manifest
set record [open $stage_dir/constraints_${level}_$corner.lib.txt w]
puts $record $::env(SDC)
close $record
set ::env(SDC) $copy_dir/[file tail $::env(SDC)]

# the top reads its partitions through their views of this corner and stepping
read_block_views
read_db $source_dir/$level.odb
set ::clock_tree_built 1
read_constraints
read_spef $source_dir/$level.spef

write_timing_model -library_name ${level}_$::env(STEPPING)_$corner -corner $corner $view_dir/${level}_$corner.lib
