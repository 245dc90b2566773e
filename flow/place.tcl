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

# relays at their places
# Each relay group's registers are spread over the box that the floorplan gives them and held
# there through global placement, so that a bus is split where the floorplan splits it. A
# region would pull the repair buffers of the whole bus into the box as well.
set held_relays {}
if {[info exists relay_places]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {patterns box} $relay_places {
    lassign [lmap value [subst $box] {expr $value}] x1 y1 x2 y2
    set registers {}
    foreach pattern $patterns {
      set matched 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          lappend registers $inst
          incr matched
        }
      }
      if {$matched == 0} {
        error "place: no register matches $pattern"
      }
    }
    set columns [expr {max(1, int(ceil(sqrt([llength $registers] * ($x2 - $x1) / ($y2 - $y1)))))}]
    set lines [expr {int(ceil([llength $registers] / double($columns)))}]
    set index 0
    foreach inst $registers {
      set x [expr {$x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns}]
      set y [expr {$y1 + ($index / $columns + 0.5) * ($y2 - $y1) / $lines}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend held_relays $inst
      incr index
    }
    puts "place: [llength $registers] registers of $patterns held in [format {%.1f %.1f %.1f %.1f} $x1 $y1 $x2 $y2]"
  }
}

# global placement
global_placement -timing_driven -density $place_density
foreach inst $held_relays {
  $inst setPlacementStatus PLACED
}
report_stage "global placement"

# spares and scan chains
# The flops are legalized before the spare flops take their clocks and the chains are
# stitched, so that both go by places that repair later moves only a little.
source [file dirname [info script]]/spares.tcl
detailed_placement
reclock_spare_flops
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
