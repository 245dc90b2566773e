source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/ports.tcl

# the top was placed with its partitions' placement-stage abstracts, which must match the
# abstracts of their finished layouts
proc abstract_text {path} {
  set file [open $path]
  set text [regsub -all -line {^# generated-by.*$} [read $file] {}]
  close $file
  return $text
}
foreach placed $::env(PLACED_LEFS) final $::env(FINAL_LEFS) {
  if {[abstract_text $placed] ne [abstract_text $final]} {
    error "cts: $final differs from $placed, with which the top was placed"
  }
}

read_block_views
read_stage place
read_constraints
set_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir
file delete $stage_dir/timing.txt

# nets at the partitions
# The top is placed before its partitions have timing views, so the nets that meet partition
# pins are repaired here, with ideal clocks and ahead of the tree, which is then built on
# the legal result. Repair after the tree would push new cells into the channels and have
# the legalizer move registers far from their leaves.
if {[llength $::env(PARTITION_VIEWS)] > 0} {
  estimate_parasitics -placement
  report_stage "placed, with the partitions' views"
  repair_design -max_wire_length $max_wire_length
  detailed_placement
  repair_timing -setup -setup_margin $cts_setup_margin
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_stage "repaired before the tree"
}

# srams leave the tree build
# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well
# ahead of the registers, so they are taken off the clock net here and hung on the
# register tree once it stands.
set held_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend held_srams [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# trunk
# At the top the clock pin sits at the south edge and the registers lie in separate regions
# around the partitions, so the trunk is laid out from the floorplan and the tree builder only
# builds the tree of each region below its tap. Left to itself, it joined far clusters by
# straight wires through the corners of the partitions, which the router had to go round.
proc box_x1 {name} { return [lindex [inst_box $name] 0] }
proc box_y1 {name} { return [lindex [inst_box $name] 1] }
proc box_x2 {name} { return [lindex [inst_box $name] 2] }
proc box_y2 {name} { return [lindex [inst_box $name] 3] }
proc die_x2 {} { return [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc die_y2 {} { return [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no instance $name for the clock trunk"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a branch may run along a partition's edge, to reach its clock pin
proc crosses_partition {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_box [$inst getName]] left bottom right top
    set left [expr {$left + 1.0}]
    set bottom [expr {$bottom + 1.0}]
    set right [expr {$right - 1.0}]
    set top [expr {$top - 1.0}]
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# a trunk buffer, placed for now where it is wanted and legalized with the tree
proc trunk_buffer {name x y input} {
  global clock_trunk_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] clkbuf_trunk_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_trunk_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# A branch from a node that feeds more than two starts with a buffer of its own at the node,
# so that the node drives only short stubs. Each branch runs as an L whose corner keeps it
# off the partitions, with a repeater at least every clock_trunk_span microns.
proc trunk_branch {name from_x from_y to_x to_y input head} {
  global clock_trunk_span
  if {![crosses_partition $from_x $from_y $to_x $from_y] && ![crosses_partition $to_x $from_y $to_x $to_y]} {
    set corner [list $to_x $from_y]
  } elseif {![crosses_partition $from_x $from_y $from_x $to_y] && ![crosses_partition $from_x $to_y $to_x $to_y]} {
    set corner [list $from_x $to_y]
  } else {
    error "cts: trunk branch $name from $from_x $from_y to $to_x $to_y crosses a partition either way"
  }
  lassign $corner corner_x corner_y
  set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
  set length [expr {$first + abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
  set segments [expr {max(1, int(ceil($length / $clock_trunk_span)))}]
  set net [expr {$head ? [trunk_buffer ${name}_head $from_x $from_y $input] : $input}]
  for {set step 1} {$step < $segments} {incr step} {
    set way [expr {$length * $step / $segments}]
    if {$way <= $first} {
      set fraction [expr {$first > 0 ? $way / $first : 0}]
      set x [expr {$from_x + ($corner_x - $from_x) * $fraction}]
      set y [expr {$from_y + ($corner_y - $from_y) * $fraction}]
    } else {
      set fraction [expr {($way - $first) / ($length - $first)}]
      set x [expr {$corner_x + ($to_x - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($to_y - $corner_y) * $fraction}]
    }
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return [trunk_buffer $name $to_x $to_y $net]
}

set trunk_nets {}
set tap_nets {}
set partition_nets {}
set partition_sinks {}
set tap_sinks {}
set gate_sinks {}
if {[info exists clock_trunk]} {
  set clock_net [[$block findBTerm $clock_trunk_port] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
  }

  # nodes of the trunk
  set box [[lindex [$clock_net getBTerms] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {max([$box yMax] / double($dbu), 1.0)}]
  set children {}
  foreach {name parent place} $clock_trunk {
    dict incr children $parent
  }
  foreach {name parent region} $clock_taps {
    dict incr children $parent 2
  }
  foreach {name parent} $clock_partition_nodes {
    dict incr children $parent
  }
  proc needs_head {node} {
    upvar children children
    return [expr {[dict exists $children $node] && [dict get $children $node] > 2}]
  }
  set root [trunk_buffer root $pin_x $pin_y $clock_net]
  dict set nodes root [list $pin_x $pin_y $root]
  lappend trunk_nets $root
  foreach {name parent place} $clock_trunk {
    lassign [subst $place] x y
    lassign [dict get $nodes $parent] from_x from_y input
    set net [trunk_branch $name $from_x $from_y $x $y $input [needs_head $parent]]
    dict set nodes $name [list $x $y $net]
  }

  # sinks by region, each region's tap at the middle of its sinks
  # Partition clock pins sit on the partitions' edges, so a sink goes to the first region
  # within 5 um of it.
  foreach {name parent region} $clock_taps {
    dict set tap_sinks $name {}
    dict set tap_boxes $name [subst $region]
  }
  foreach iterm $sinks {
    lassign [iterm_center $iterm] x y
    set chosen ""
    set nearest 1e9
    dict for {name box} $tap_boxes {
      lassign $box x1 y1 x2 y2
      set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
      if {$distance < $nearest} {
        set chosen $name
        set nearest $distance
      }
    }
    if {$nearest > 5.0} {
      error "cts: [[$iterm getInst] getName] at $x $y lies in no clock region"
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend partition_sinks [list $iterm $chosen]
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend gate_sinks $chosen $iterm
    } else {
      dict lappend tap_sinks $chosen $iterm
    }
  }
  # A region's clock gates hang on a tap of their own, apart from its registers, because the
  # gates' own trees come after them: the two taps are then padded apart.
  foreach {name parent region} $clock_taps {
    foreach {kind suffix} {tap_sinks {} gate_sinks _gates} {
      if {![dict exists [set $kind] $name]} {
        continue
      }
      set members [dict get [set $kind] $name]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [iterm_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [dict get $nodes $parent] from_x from_y input
      set tap [trunk_branch tap_$name$suffix $from_x $from_y [expr {$sum_x / [llength $members]}] \
        [expr {$sum_y / [llength $members]}] $input [needs_head $parent]]
      foreach iterm $members {
        $iterm connect $tap
      }
      lappend tap_nets $tap
      puts "cts: tap $name$suffix, [llength $members] sinks"
    }
  }

  # each partition pin on a branch of its own from its stated trunk node
  foreach entry $partition_sinks {
    lassign $entry iterm region
    set partition [[$iterm getInst] getName]
    if {![dict exists $clock_partition_nodes $partition]} {
      error "cts: no trunk node is stated for $partition"
    }
    set parent [dict get $clock_partition_nodes $partition]
    lassign [dict get $nodes $parent] from_x from_y input
    lassign [iterm_center $iterm] x y
    set net [trunk_branch tap_$partition $from_x $from_y $x $y $input [needs_head $parent]]
    $iterm connect $net
    lappend partition_nets $net
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      lappend trunk_nets [[$inst findITerm Y] getNet]
    }
  }
  detailed_placement
}

# clock tree
# With a trunk, the builder takes the tap nets, every gated net and the other clocks' nets, and
# leaves the trunk as it stands.
set tree_options {}
if {[llength $tap_nets]} {
  set clock_nets {}
  foreach net $tap_nets {
    lappend clock_nets [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend clock_nets [$gated getName]
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      if {[$net getName] ne [[[$block findBTerm $clock_trunk_port] getNet] getName]} {
        lappend clock_nets [$net getName]
      }
    }
  }
  set tree_options [list -clk_nets $clock_nets]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -no_gate_clones {*}$tree_options

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# clock cells below a net: buffers by their A pin and clock gates by their CLK pin
proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# register clock pins below a net, each with the chain of clock cells above it up to the net
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_cell_input $inst]
    if {$input ne "" && [$input getName] eq [$iterm getName]} {
      set output [[clock_cell_output $inst] getNet]
      if {$output ne "NULL"} {
        foreach entry [registers_below $output] {
          lassign $entry register chain
          lappend found [list $register [linsert $chain 0 $inst]]
        }
      }
    } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $iterm {}]
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# a cell's input moves to the net that feeds the buffer driving it, which clocks it one stage
# earlier; a cell on a tap stays there, so that it never leaves its region's tree
proc hoist_clock_cell {inst} {
  set input [clock_cell_input $inst]
  set driver [net_driver [$input getNet]]
  if {$driver eq ""} {
    return 0
  }
  set parent_input [clock_cell_input [$driver getInst]]
  if {$parent_input eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  if {[string match clknet_trunk_* [[$input getNet] getName]]} {
    return 0
  }
  set parent_net [$parent_input getNet]
  $input disconnect
  $input connect $parent_net
  return 1
}

set balance_count 0
proc delay_clock_cell {inst} {
  global cts_buffers balance_count
  set input [clock_cell_input $inst]
  lassign [iterm_center $input] x y
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins "[$inst getName]/[[$input getMTerm] getName]"] \
    -location [list $x $y] -buffer_name clkbuf_balance_$balance_count -net_name clknet_balance_$balance_count
  incr balance_count
}

# From the root down, the first clock cell on each path whose registers are off their root's
# mean by more than the limit is clocked a stage earlier or a buffer later where that brings
# it nearer the mean, and otherwise takes one size faster or slower; the cells below it wait
# for the next round. The builder balances gated branches against the ungated ones only
# roughly, and its own estimate of a tree differs from the timer's.
proc balance_subtrees {roots limit rounds} {
  global clock_buffer_delay
  for {set round 0} {$round < $rounds} {incr round} {
    set below {}
    set parent {}
    set depth {}
    set reference {}
    set count 0
    foreach root $roots {
      set all {}
      foreach entry [registers_below $root] {
        lassign $entry register chain
        lappend all $register
        set above ""
        set level 0
        foreach inst $chain {
          dict lappend below [$inst getName] $register
          dict set parent [$inst getName] $above
          dict set depth [$inst getName] [incr level]
          set above [$inst getName]
        }
      }
      set mean [mean_arrival $all]
      foreach entry [registers_below $root] {
        foreach inst [lindex $entry 1] {
          dict set reference [$inst getName] $mean
        }
      }
      incr count [llength $all]
    }
    set offsets {}
    dict for {name registers} $below {
      dict set offsets $name [expr {[mean_arrival $registers] - [dict get $reference $name]}]
    }
    set moved 0
    set sized 0
    set changed {}
    foreach name [lsort -command [list apply {{depth a b} {expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $offsets]] {
      set offset [dict get $offsets $name]
      if {abs($offset) <= $limit} {
        continue
      }
      set above [dict get $parent $name]
      while {$above ne "" && ![dict exists $changed $above]} {
        set above [dict get $parent $above]
      }
      if {$above ne ""} {
        continue
      }
      dict set changed $name 1
      set inst [[ord::get_db_block] findInst $name]
      set input [clock_cell_input $inst]
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || [clock_cell_input [$driver getInst]] eq ""} {
        continue
      }
      if {$offset > 0} {
        set stage [expr {[late_arrival $input] - [late_arrival [clock_cell_input [$driver getInst]]]}]
        if {abs($offset - $stage) < abs($offset) && [hoist_clock_cell $inst]} {
          incr moved
        } elseif {[size_step $inst 1]} {
          incr sized
        } else {
          dict unset changed $name
        }
      } elseif {$offset < -$clock_buffer_delay / 2} {
        delay_clock_cell $inst
        incr moved
      } elseif {[size_step $inst -1]} {
        incr sized
      } else {
        dict unset changed $name
      }
    }
    estimate_parasitics -placement
    puts "cts: balance round $round, $count registers, $moved cells moved, $sized resized"
    if {$moved + $sized == 0} {
      break
    }
  }
}

# insertion delay of a partition by its slow timing view, at the slew that reaches its pin
proc view_insertion {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  foreach stem $::env(PARTITION_VIEWS) {
    if {[file tail $stem] ne $master} {
      continue
    }
    set file [open ${stem}_slow.lib]
    set text [read $file]
    close $file
    if {![regexp {index_1\("([^"]+)"\)} $text -> slews]
      || ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> delays]} {
      error "cts: no clock tree path in ${stem}_slow.lib"
    }
    set slews [split $slews ,]
    set delays [split $delays ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set fraction [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
    set before [lindex $delays [expr {$index - 1}]]
    return [expr {$before + (([lindex $delays $index] - $before) * $fraction)}]
  }
  error "cts: no timing view of $master"
}

# Every region's registers are brought to the latest region's mean, and every partition pin to
# that mean less the partition's own insertion delay, by buffers ahead of the tap. Whole
# buffers leave up to a stage short until the last round, which rounds to the nearest, and
# sizing takes up the half stage left either way.
proc pad_branches {taps partitions rounds} {
  global cts_buffers clock_buffer_delay
  set step $clock_buffer_delay
  set previous {}
  for {set round 0} {$round < $rounds} {incr round} {
    set late {}
    set target 0.0
    foreach tap $taps {
      set mean [mean_arrival [lmap entry [registers_below $tap] {lindex $entry 0}]]
      dict set late $tap $mean
      set target [expr {max($target, $mean)}]
    }
    foreach net $partitions {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin $iterm
        }
      }
      set need [expr {[late_arrival $pin] + [view_insertion $pin]}]
      dict set late $net $need
      set target [expr {max($target, $need)}]
    }
    # the step is what the buffers of the last round added, on average
    set gained 0.0
    set count 0
    dict for {net chain} $previous {
      lassign $chain time buffers
      if {$buffers > 0} {
        set gained [expr {$gained + [dict get $late $net] - $time}]
        incr count $buffers
      }
    }
    if {$count > 0} {
      set step [expr {$gained / $count}]
    }
    set previous {}
    set added 0
    set line "cts: padding round $round, step [format %.1f $step] ps"
    dict for {net time} $late {
      append line " [string map {clknet_trunk_tap_ {}} [$net getName]] [format %.0f $time]"
    }
    puts $line
    dict for {net time} $late {
      set missing [expr {($target - $time) / $step}]
      set count [expr {int($round < $rounds - 1 ? floor($missing) : round($missing))}]
      dict set previous $net [list $time $count]
      set buffer [[net_driver $net] getInst]
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_cell $buffer
        incr added
      }
    }
    estimate_parasitics -placement
    puts "cts: padding round $round, registers at [format %.1f $target] ps, $added buffers"
  }
}

# one step along the size ladder, slower (-1) or faster (+1), in the cell's own flavor
proc size_step {inst direction} {
  global clock_size_ladder
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $name -> size flavor]} {
    return 0
  }
  set index [lsearch -exact $clock_size_ladder $size]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $clock_size_ladder]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_size_ladder $next]_ASAP7_75t_$flavor]
  return 1
}

# each branch by its tap buffer and the padding ahead of it, against the mean of the branches
proc size_branches {taps partitions dead_band rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set times {}
    foreach tap $taps {
      dict set times $tap [mean_arrival [lmap entry [registers_below $tap] {lindex $entry 0}]]
    }
    foreach net $partitions {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin $iterm
        }
      }
      dict set times $net [expr {[late_arrival $pin] + [view_insertion $pin]}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set sized 0
    dict for {net time} $times {
      set offset [expr {$time - $mean}]
      if {abs($offset) <= $dead_band} {
        continue
      }
      set cells {}
      set inst [[net_driver $net] getInst]
      while {1} {
        lappend cells $inst
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} {
          break
        }
        set inst [$driver getInst]
      }
      foreach inst $cells {
        if {[size_step $inst [expr {$offset > 0 ? 1 : -1}]]} {
          incr sized
          break
        }
      }
    }
    estimate_parasitics -placement
    puts "cts: branch sizing round $round, mean [format %.1f $mean] ps, $sized cells resized"
    if {$sized == 0} {
      break
    }
  }
}

# the trunk's long nets at double width and spacing
if {[llength $trunk_nets]} {
  create_ndr -name clock_trunk -width *2 -spacing *3
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    }
  }
}


# each sram clock pin gets a buffer of its own beside it, fed by the net above the nearest
# ungated leaf and then from higher in the tree until the sram is clocked the lead ahead of
# the registers' mean: its inputs need 50 ps of hold, and its read and write paths have slack
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sram_count 0
set sram_buffers {}
foreach held $held_srams {
  lassign $held pin root_net
  lassign [iterm_center $pin] pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach leaf [leaf_nets $root_net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root_net getName] for [[$pin getInst] getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  $pin connect $feed
  set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -location [list [expr {$pin_x - 2.0}] $pin_y] \
    -buffer_name clkbuf_sram_$sram_count -net_name clknet_sram_$sram_count]
  lappend sram_buffers [list $pin [[ord::get_db_block] findInst [get_full_name $buffer]]]
  incr sram_count
}

estimate_parasitics -placement
set clock_name [get_name [lindex [all_clocks] 0]]
set register_mean [insertion_delay $clock_name [lindex $corners 0]]
foreach entry $sram_buffers {
  lassign $entry pin buffer
  set sram_pin [get_pins [[$pin getInst] getName]/clk]
  for {set step 0} {$step < 4} {incr step} {
    set lead [expr {$register_mean - [clock_arrival $sram_pin [lindex $corners 0] $clock_name]}]
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$lead >= $sram_clock_lead || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
  }
  puts "cts: [[$pin getInst] getName]/clk from [[$input getNet] getName], [format %.1f $lead] ps ahead of the registers"
}

# balance, with the srams hung on the tree
if {[info exists clock_balance_limit]} {
  set roots [expr {[llength $tap_nets] ? $tap_nets : [list [[$block findBTerm core_clk] getNet]]}]
  balance_subtrees $roots $clock_balance_limit 6
  if {[llength $tap_nets]} {
    pad_branches $tap_nets $partition_nets 4
    size_branches $tap_nets $partition_nets [expr {$clock_balance_limit / 3.0}] 8
  }
}

# timing with the tree
report_clocks "clock tree"
report_stage "clock tree"
set insertion [insertion_delay $clock_name [lindex $corners 0]]
if {abs($insertion - $clock_insertion_delay) > $clock_insertion_tolerance} {
  error "cts: insertion delay [format %.1f $insertion] ps, stated $clock_insertion_delay ps"
}

# the tree's own skew limit, where the level states one, else the routed target
if {![info exists clock_tree_skew_limit]} {
  set clock_tree_skew_limit $cts_max_skew
}
set times [register_arrivals $clock_name [lindex $corners 0]]
set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
if {$skew > $clock_tree_skew_limit} {
  error "cts: register clock skew [format %.1f $skew] ps after the tree, the limit is $clock_tree_skew_limit ps"
}

# ports: their buffers back, and hold delay on the inputs
buffer_bare_ports
add_port_hold_cells
hold_port_nets

# repair at both corners
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "repaired"
report_clocks "repaired"
check_spare_clocks

report_figures
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
report_checks -path_delay max -fields {capacitance slew fanout} > $stage_dir/worst_path.txt
report_checks -path_delay min -fields {capacitance slew fanout} > $stage_dir/worst_hold_path.txt
save_stage
