source [file dirname [info script]]/common.tcl

read_stage final

# the constraints without their input drivers and mode settings
# A timing view counts the driving cell of the clock port into every arc, which the top would
# then count twice, so each view is written from a copy of the constraints without it. The
# view serves both modes of the top, so scan_en and scan_mode are left free in it, and the
# scan outputs, which are gated by scan_en, keep their arcs.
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
read_spef $::env(BUILD_DIR)/$level/final/$level.spef

# one corner per session, so that the view holds only that corner's delays
write_timing_model -library_name ${level}_$corner -corner $corner $stage_dir/${level}_$corner.lib
