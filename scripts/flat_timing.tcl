set started [clock seconds]
set mode $::env(FLAT_MODE)
source [file dirname [info script]]/../flow/common.tcl

if {[llength $corners] != 1} {
  error "flat timing takes exactly one corner a session, not '$corners'"
}
set corner [lindex $corners 0]

# the banks' memory, which the top's settings do not name (SRAM_VIEW, C0's 256x256)
if {[info exists ::env(SRAM_VIEW)] && $::env(SRAM_VIEW) ne "" && $::env(SRAM_VIEW) ne $sram_master} {
  lappend cell_lefs $platform/lef/$::env(SRAM_VIEW).lef
  read_liberty -corner $corner $lib_dir/$::env(SRAM_VIEW).lib
}

# final netlists, partitions first; FLAT_STEP names a stepping's build folders (_a1)
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : ""}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
foreach name [concat $partitions $level] {
  read_verilog $::env(BUILD_DIR)/$name$step/final/$name.v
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
set spef $::env(BUILD_DIR)/$level$step/final/$level.spef
read_spef $spef
lappend spef_lines "spef $spef design [spef_design $spef] level $level at top"
dict for {instance name} $instances {
  set spef $::env(BUILD_DIR)/$name$step/final/$name.spef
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
# The port delays count from the register that the level's own timing took as its mean clock
# arrival, read from the constraints that the layout flow wrote with the final layout. Flat,
# the partitions' registers would count into the mean too.
if {$partitions ne ""} {
  set written $::env(BUILD_DIR)/$level$step/final/$level.sdc
  set channel [open $written]
  set block_reference_pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $block_reference_pins $clock] && [dict get $block_reference_pins $clock] ne $pin} {
        error "$written gives $clock two reference pins, [dict get $block_reference_pins $clock] and $pin"
      }
      dict set block_reference_pins $clock $pin
    }
  }
  close $channel
  foreach clock [dict keys $block_reference_pins] {
    puts "reference $clock [dict get $block_reference_pins $clock], from $written"
  }
}
# a stepping with a layout of its own (B0) has its own constraints, named with STEP
set own_constraints [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
read_sdc [file dirname [info script]]/../constraints/$level$own_constraints.$mode.sdc
set_propagated_clock [all_clocks]

set report [open $stage_dir/${mode}_$corner.rpt w]
puts $report "flat timing $level mode $mode corner $corner"
puts $report "partitions [expr {[dict size $instances] ? [join [dict keys $instances]] : "none"}]"
if {[info exists block_reference_pins]} {
  dict for {clock pin} $block_reference_pins {
    puts $report "reference $clock $pin"
  }
}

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

# segments of the worst crossing, per interface group and direction
# The data path is split at the partition boundary: its cells count inside, and the top's
# cells and the net that meets the partition pin count outside. The launch clock of a
# register start comes from the path's clock skew, which the timer reports net of the
# reconvergence credit and the uncertainty.
set interface_groups {
  tex_bank {
    request {req_valid req_addr* req_mask* req_quad*}
    response {resp_*}
    fill {fill_valid fill_entry* fill_data*}
    l2_request {l2_valid l2_addr* l2_entry*}
    credit {req_credit l2_credit}
    head {window_head*}
    control {rst_n invalidate idle hit_event miss_event fill_unexpected}
    scan {scan_*}
  }
  tex_coalescer {
    request {issue_valid* issue_addr* issue_mask* issue_quad*}
    credit {issue_credit*}
    retire {quad_retire}
    record {rec_*}
    quad {req_valid req_sector* req_word* req_ready}
    control {rst_n block idle status_*}
    scan {scan_*}
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_arrival {pin check} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {$check eq "setup" ? $late : $early}]
}

# the clock pin of a launch register or SRAM, or the reference pin of a port's delay
proc launch_clock_pin {start_pin} {
  if {[get_property $start_pin is_port]} {
    return [get_pins [lindex $::core_reference end]]
  }
  set cell [get_cells -of_objects $start_pin]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [lsearch -exact {CLK clk} [get_property $pin lib_pin_name]] >= 0} {
      return $pin
    }
  }
  error "no clock pin on [get_full_name $cell]"
}

proc segment_line {instance group direction check pins} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "segment $instance $group $direction $check none"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first_arrival [get_property [lindex $points 0] arrival]
  set last_arrival [get_property [lindex $points end] arrival]
  set start_pin [get_property $end startpoint]
  set launch [clock_arrival [launch_clock_pin $start_pin] $check]
  set start [expr {$first_arrival - $launch}]

  set period [ps [$end target_clk_time]]
  set capture [ps [$end target_clk_delay]]
  set crpr [ps [$end check_crpr]]
  set margin [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set target_arrival [ps [$end target_clk_arrival]]
  if {$check eq "setup"} {
    set uncertainty [expr {$target_arrival + $crpr - $margin - $required}]
    set skew [expr {$launch - $capture - $crpr}]
  } else {
    set uncertainty [expr {$required - $target_arrival - $crpr - $margin}]
    set skew [expr {$capture + $crpr - $launch}]
  }

  # the first and last points inside the partition
  set first_inside ""
  set last_inside ""
  for {set index 0} {$index < [llength $points]} {incr index} {
    set name [get_full_name [get_property [lindex $points $index] pin]]
    if {[string match $instance/* $name]} {
      if {$first_inside eq ""} {
        set first_inside $index
      }
      set last_inside $index
    }
  }
  if {$first_inside eq ""} {
    error "the path from [get_full_name $start_pin] has no point in $instance"
  }
  set inside_from [get_property [lindex $points $first_inside] arrival]
  set inside_to [get_property [lindex $points $last_inside] arrival]
  if {$direction eq "out"} {
    set inside_from $first_arrival
  }
  set inside [expr {$inside_to - $inside_from}]
  set outside [expr {$last_arrival - $first_arrival - $inside}]

  # the segments must add up to the timer's own slack
  set slack [ps [$end slack]]
  set used [expr {$start + $inside + $outside}]
  if {$check eq "setup"} {
    set sum [expr {$period - $uncertainty - $margin - $used - $skew}]
  } else {
    set sum [expr {$used - $uncertainty - $margin - $skew}]
  }
  if {abs($sum - $slack) > 0.5} {
    error [format "segments of %s %s %s %s add up to %.2f ps against a slack of %.2f ps" $instance $group $direction $check $sum $slack]
  }

  return [format "segment %s %s %s %s launch %.2f start %.2f inside %.2f outside %.2f capture %.2f crpr %.2f skew %.2f uncertainty %.2f margin %.2f slack %.2f from %s to %s" \
    $instance $group $direction $check $launch $start $inside $outside $capture [expr {abs($crpr)}] $skew $uncertainty $margin \
    $slack [get_full_name $start_pin] [get_full_name [get_property $end endpoint]]]
}

puts $report "section segments"
dict for {instance name} $instances {
  dict for {group patterns} [dict get $interface_groups $name] {
    set group_pins {}
    foreach pattern $patterns {
      lappend group_pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $group_pins] == 0} {
      error "interface group $group matches no pin of $instance"
    }
    foreach direction {in out} {
      set port_direction [expr {$direction eq "in" ? "input" : "output"}]
      set pins {}
      foreach pin $group_pins {
        if {[get_property $pin direction] eq $port_direction} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      foreach check {setup hold} {
        puts $report [segment_line $instance $group $direction $check $pins]
      }
    }
  }
}
if {[dict size $instances] == 0} {
  puts $report "segment none"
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

# the worst paths anywhere, which may lie inside one level and pass no partition pin
puts $report "section worst paths"
foreach delay {max min} {
  with_output_to_variable paths {report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 2}
  puts $report $paths
}

puts $report "run time [expr {[clock seconds] - $started}] s"
close $report
