source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/ports.tcl

read_block_views
read_stage cts
set ::clock_tree_built 1
read_constraints
set_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir
file delete $stage_dir/timing.txt

# global route
apply_route_adjustments
# the route is kept even with overflow, so that its reports can be read
file delete $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
# the port reference is picked again on the routes' parasitics, as in the later stages
if {[signoff_extraction_on]} {
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing
}
report_stage "global route"
set congested [expr {[file exists $stage_dir/congestion.rpt] ? [count_violations $stage_dir/congestion.rpt] : 0}]
set overflow [expr {[file exists $stage_dir/congestion.rpt] ? [overflow_tracks $stage_dir/congestion.rpt] : 0}]
set report [open $stage_dir/timing.txt a]
puts $report "global route: $congested congested gcell edges, $overflow tracks over capacity"
close $report

# track use per region
# For each region and layer, the nets whose guides cross the region's middle line are counted
# against the tracks that the line crosses: horizontal layers at a vertical line, vertical
# layers at a horizontal one.
proc region_track_use {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set middle_x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set middle_y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set low_x [expr {round($x1 * $dbu)}]
  set low_y [expr {round($y1 * $dbu)}]
  set high_x [expr {round($x2 * $dbu)}]
  set high_y [expr {round($y2 * $dbu)}]
  set min_level [[$tech findLayer [lindex [split $::signal_layers -] 0]] getRoutingLevel]
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {[[$guide getLayer] getRoutingLevel] < $min_level} {
        continue
      }
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
        if {[$box xMin] <= $middle_x && [$box xMax] >= $middle_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
          dict set crossings $layer "[$net getName] [$box yMin]" 1
        }
      } elseif {[$box yMin] <= $middle_y && [$box yMax] >= $middle_y && [$box xMax] > $low_x && [$box xMin] < $high_x} {
        dict set crossings $layer "[$net getName] [$box xMin]" 1
      }
    }
  }
  set result {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![dict exists $crossings $name]} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
      set low $low_y
      set high $high_y
    } else {
      set positions [$grid getGridX]
      set low $low_x
      set high $high_x
    }
    set tracks 0
    foreach position $positions {
      if {$position >= $low && $position < $high} {
        incr tracks
      }
    }
    lappend result $name [dict size [dict get $crossings $name]] $tracks
  }
  return $result
}

set report [open $stage_dir/track_use.txt w]
foreach {name box} $route_regions {
  lassign [subst $box] x1 y1 x2 y2
  set line "$name ([format %.1f $x1] [format %.1f $y1] [format %.1f $x2] [format %.1f $y2] um):"
  foreach {layer used tracks} [region_track_use $x1 $y1 $x2 $y2] {
    append line " $layer $used/$tracks ([format %.0f [expr {100.0 * $used / max(1, $tracks)}]] %)"
  }
  puts "track use: $line"
  puts $report $line
}
close $report

# detailed routing starts only from a global route without overflow beyond a few tracks
# The router's overflow removal can stall with one or two gcells a track over, and a change
# anywhere in the flow moves them. Detailed routing clears so few, and its violations are
# counted after fill; more than the limit means that the placement needs another look.
if {$overflow > $route_overflow_limit} {
  error "route: global route left $overflow tracks over capacity on $congested gcell edges ($stage_dir/congestion.rpt)"
}

# repair on the global routes
global_route -start_incremental
# Sign-off checks the slew of nets that case analysis holds, which repair passes over, so
# the ports that a level names lose their case analysis while its nets are repaired.
if {[info exists repair_held_ports]} {
  unset_case_analysis [get_ports $repair_held_ports]
  repair_design
  read_sdc $::env(SDC)
} else {
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement
hold_port_nets
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repaired on global routes"

# antennas
# The kit's technology rules carry no antenna limits and it has no diode cell, so the check
# must find nothing here, and a count above 0 means a changed rule set.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations, and the kit has no diode to repair them"
}

# detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# fill and supplies
filler_placement $fill_cells
connect_supplies
check_placement

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations [count_violations $stage_dir/drc.rpt]
set report [open $stage_dir/timing.txt a]
puts $report "router violations after fill: $violations"
close $report
puts "route: $violations router violations after fill"

report_figures
save_stage

# routed timing, after the database is saved, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage "routed"
report_clocks "routed"
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
report_checks -path_delay max -fields {capacitance slew fanout} > $stage_dir/worst_path.txt
report_checks -path_delay min -fields {capacitance slew fanout} > $stage_dir/worst_hold_path.txt
