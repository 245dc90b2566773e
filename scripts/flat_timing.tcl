set started [clock seconds]
set mode $::env(FLAT_MODE)
source [file dirname [info script]]/../flow/common.tcl

if {[llength $corners] != 1} {
  error "flat timing takes exactly one corner a session, not '$corners'"
}
set corner [lindex $corners 0]

# final netlists, partitions first
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
foreach name [concat $partitions $level] {
  read_verilog $::env(BUILD_DIR)/$name/final/$name.v
}
link_design -hier $level

# partition instances
# Linking keeps the first copy of a module under its own name and gives each further copy a
# name of its own that begins with the module's (tex_bank_u_bank1), so the level is the
# longest partition name that the module name starts with.
set instances {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set module [get_property $cell ref_name]
  set found ""
  foreach name $partitions {
    if {($module eq $name || [string match ${name}_* $module]) && [string length $name] > [string length $found]} {
      set found $name
    }
  }
  if {$found eq ""} {
    error "[get_full_name $cell] is an instance of $module, which is none of the partitions $partitions"
  }
  dict set instances [get_full_name $cell] $found
}

# parasitics
# Each level's SPEF comes from its own run. The design named in its header is kept for the
# report, so that a file read onto the wrong level can be seen there as well as in the counts.
proc spef_design {file} {
  set channel [open $file]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

set spef_lines {}
set spef $::env(BUILD_DIR)/$level/final/$level.spef
read_spef $spef
lappend spef_lines "spef $spef design [spef_design $spef] level $level at top"
dict for {instance name} $instances {
  set spef $::env(BUILD_DIR)/$name/final/$name.spef
  read_spef -path $instance $spef
  lappend spef_lines "spef $spef design [spef_design $spef] level $name at $instance"
}

# drivers without parasitics
# A driver whose net has no load (an unused output of a spare or a full adder) needs none,
# so those are counted apart and do not fail the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set unloaded 0
set list_name ""
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {[regexp {^Found \d+ unannotated} $text]} {
    set list_name missing
    continue
  }
  if {[regexp {^Found \d+ partially} $text]} {
    set list_name partial
    continue
  }
  if {$text eq "" || $list_name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $text]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend $list_name $text
  }
}

# constraints of the mode, on the propagated clocks of the finished trees
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

set report [open $stage_dir/${mode}_$corner.rpt w]
puts $report "flat timing $level mode $mode corner $corner"
puts $report "partitions [expr {[dict size $instances] ? [join [dict keys $instances]] : "none"}]"

puts $report "section parasitics"
foreach line $spef_lines {
  puts $report $line
}
puts $report "drivers without parasitics [llength $missing]"
puts $report "drivers with partial parasitics [llength $partial]"
puts $report "drivers without load $unloaded"
foreach pin [lrange [concat $missing $partial] 0 49] {
  puts $report "unannotated $pin"
}

puts $report "section slack"
puts $report [format "setup wns %.2f ps tns %.2f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold wns %.2f ps tns %.2f ps" [worst_slack -min] [total_negative_slack -min]]

# paths through the pins of each partition instance, both ways
proc worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [format "%.2f ps" [get_property [lindex $ends 0] slack]]
}

puts $report "section boundaries"
set boundary_pins {}
dict for {instance name} $instances {
  set pins [get_pins $instance/*]
  lappend boundary_pins {*}$pins
  puts $report "boundary $instance $name setup [worst_through $pins max] hold [worst_through $pins min]"
}
if {[dict size $instances] == 0} {
  puts $report "boundary none"
}

if {[llength $boundary_pins]} {
  set through [list -through $boundary_pins]
  set scope "paths through the partition pins"
} else {
  set through {}
  set scope "all paths"
}

puts $report "section setup paths"
puts $report $scope
with_output_to_variable paths {report_checks {*}$through -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 2}
puts $report $paths

puts $report "section hold paths"
puts $report $scope
with_output_to_variable paths {report_checks {*}$through -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 2}
puts $report $paths

puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
