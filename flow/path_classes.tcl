# Worst setup paths of a stage, grouped by class: the start and end register groups with
# their bit and entry indices folded, ports by their bus name. For each class the table gives
# the endpoints among the worst, and of its worst path the slack, the logic depth (cells on
# the path), the wire delay (the sum of the net arcs), the wire length (the half perimeter of
# each net on the path) and the clock skew (capture against launch latency).
#   PATH_STAGE=place         the placed database, ideal clocks, placement parasitics
#   PATH_STAGE=global_route  the clock-tree database, routed globally as the route stage does,
#                            before its repair
#   PATH_STAGE=final         the finished database with its extracted parasitics
# It writes $STAGE_DIR/path_classes_$PATH_STAGE.txt and changes no database.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl

set path_stage $::env(PATH_STAGE)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
file mkdir $stage_dir

if {$path_stage eq "place"} {
  read_stage place
  read_constraints
  set_layers
  estimate_parasitics -placement
} elseif {$path_stage eq "global_route"} {
  read_block_views
  read_stage cts
  set ::clock_tree_built 1
  read_constraints
  set_layers
  set_wire_rc -clock -layer $clock_wire_layer
  apply_route_adjustments
  global_route -allow_congestion
  estimate_parasitics -global_routing
  if {[signoff_extraction_on]} {
    read_sdc $::env(SDC)
    estimate_parasitics -global_routing
  }
} elseif {$path_stage eq "final"} {
  read_block_views
  read_stage final
  set ::clock_tree_built 1
  read_constraints
  set_layers
  read_routed_parasitics $::env(BUILD_DIR)/$level/final/$level.spef
} else {
  error "path_classes: PATH_STAGE must be place, global_route or final, not $path_stage"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register groups: indices, generate entries and the synthesized flop suffix folded
proc path_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    # a port
    return [regsub -all {\[[0-9]+\]} $name {}]
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set pin_name [string range $name [expr {[string last / $name] + 1}] end]
  set master [[[ord::get_db_block] findInst $inst] getMaster]
  if {[$master isBlock]} {
    return "$inst/[regsub -all {\[[0-9]+\]} $pin_name {}]"
  }
  set inst [regsub {\$.*$} $inst {}]
  return [regsub -all {\[[0-9]+\]} $inst {[*]}]
}

proc net_length {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# depth, wire delay and wire length of one path
proc path_shape {path_end} {
  set depth 0
  set wire_delay 0.0
  set wire_length 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set previous_net [get_nets -quiet -of_objects $previous_pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$previous_net ne "" && $net ne "" && [get_full_name $previous_net] eq [get_full_name $net]} {
        # a net arc, from a driver to a load
        set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
        set wire_length [expr {$wire_length + [net_length [get_full_name $net]]}]
      } else {
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $depth $wire_delay $wire_length]
}

# clock skew of a register-to-register path: the mean latency at the capturing register's clock
# pin less that at the launching one, at the timing corner; "-" where either end is a port
proc clock_pin_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach clock_pin {CLK clk core_clk} {
    set found [get_pins -quiet "$inst/$clock_pin"]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc path_skew {path_end} {
  global corners
  if {$::path_stage eq "place"} {
    return 0.0
  }
  set launch [clock_pin_of [get_property $path_end startpoint]]
  set capture [clock_pin_of [get_property $path_end endpoint]]
  if {$launch eq "" || $capture eq ""} {
    return "-"
  }
  set clock [get_name [get_property $path_end endpoint_clock]]
  set early [clock_arrival $launch [lindex $corners 0] $clock]
  set late [clock_arrival $capture [lindex $corners 0] $clock]
  if {$early eq "" || $late eq ""} {
    return "-"
  }
  return [format %.1f [expr {$late - $early}]]
}

set corner_option {}
if {[llength $corners] > 0} {
  set corner_option [list -corner [lindex $corners 0]]
}
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  {*}$corner_option]
if {[llength $ends] == 0} {
  error "path_classes: no constrained setup path"
}

# classes in the order of their worst path
set classes {}
set counts {}
foreach path_end $ends {
  set class "[path_class [get_property $path_end startpoint]] -> [path_class [get_property $path_end endpoint]]"
  if {![dict exists $classes $class]} {
    dict set classes $class $path_end
    dict set counts $class 0
  }
  dict incr counts $class
}

set report [open $stage_dir/path_classes_$path_stage.txt w]
puts $report "# $level, $path_stage: worst setup paths by class, [llength $ends] worst endpoints"
puts $report "# slack, wire delay and skew in ps, wire in um; depth counts the cells on the worst path"
puts $report [format "%-8s %-6s %-5s %-7s %-7s %-6s %s" slack ends depth wire_ps wire_um skew class]
foreach class [dict keys $classes] {
  set path_end [dict get $classes $class]
  lassign [path_shape $path_end] depth wire_delay wire_length
  set skew [path_skew $path_end]
  puts $report [format "%-8.1f %-6d %-5d %-7.1f %-7.0f %-6s %s" [get_property $path_end slack] \
    [dict get $counts $class] $depth $wire_delay $wire_length $skew $class]
}
close $report
puts "path_classes: [dict size $classes] classes in $stage_dir/path_classes_$path_stage.txt"
