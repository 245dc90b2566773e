source [file dirname [info script]]/common.tcl

read_stage floorplan
read_constraints
set_layers

proc report_stage {title} {
  global stage_dir
  estimate_parasitics -placement
  set worst [sta::worst_slack_cmd max]
  set wns [sta::format_time [expr {min(0.0, $worst)}] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set line "$title: wns $wns ps, tns $tns ps, worst slack [sta::format_time $worst 1] ps"
  puts $line
  set report [open $stage_dir/timing.txt a]
  puts $report $line
  close $report
}

file mkdir $stage_dir
file delete $stage_dir/timing.txt

# port buffers first, so that timing-driven placement sees them
source [file dirname [info script]]/ports.tcl
buffer_ports
join_port_regions

# global placement
global_placement -timing_driven -density $place_density
report_stage "global placement"

# spares and scan chains
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl
connect_supplies

# repair and legalize
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
report_stage "detailed placement"

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $name eq $tap_master} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set report [open $stage_dir/timing.txt a]
puts $report "cells $cells, slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]] %)"
if {[info exists reserve_nets]} {
  foreach net $reserve_nets {
    set path [find_timing_paths -through [get_nets $net] -path_delay max]
    set slack [format %.1f [get_property $path slack]]
    puts $report "slack through $net: $slack ps, reserve $reserve_slack ps"
  }
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
report_checks -path_delay max -fields {capacitance slew fanout} > $stage_dir/worst_path.txt
save_stage
write_verilog -remove_cells [list $tap_master] $stage_dir/$level.v
