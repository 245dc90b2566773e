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
# Where each sram has a clock gate of its own (sram_clock_gates), the gate leaves the tree
# with it and the sram stays on the gate's output, so the gate takes the sram's place below.
if {![info exists sram_clock_gates]} {
  set sram_clock_gates 0
}
if {![info exists sram_hoist_steps]} {
  set sram_hoist_steps 4
}
set held_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    set gate ""
    if {$sram_clock_gates} {
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq ""} {
        error "cts: no clock gate drives [$inst getName]/clk"
      }
      set pin [$gate findITerm CLK]
    }
    lappend held_srams [list $pin [$pin getNet] $gate [$inst findITerm clk]]
    $pin disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -no_gate_clones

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

set sram_count 0
set sram_buffers {}
foreach held $held_srams {
  lassign $held pin root_net gate sram_pin
  lassign [iterm_center $sram_pin] pin_x pin_y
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
  set sram_name [[$sram_pin getInst] getName]
  if {$gate eq ""} {
    set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $sram_name/clk] \
      -location [list [expr {$pin_x - 2.0}] $pin_y] \
      -buffer_name clkbuf_sram_$sram_count -net_name clknet_sram_$sram_count]
    set input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
  } else {
    # The gate sits beside the sram pin and drives it through a buffer sized for the pin.
    # Its branch leaves the tree by a feed buffer beside the driver of the net it hangs on,
    # so that the long wire to the sram loads that buffer and not the shared tree net.
    $gate setLocation [expr {round(($pin_x - 4.0) * $dbu)}] [expr {round($pin_y * $dbu)}]
    insert_buffer -buffer_cell $sram_gate_driver -load_pins [get_pins $sram_name/clk] \
      -location [list [expr {$pin_x - 2.0}] $pin_y] \
      -buffer_name clkbuf_sram_$sram_count -net_name clknet_sram_$sram_count
    set feed_buffer [insert_buffer -buffer_cell $sram_gate_feed -load_pins [get_pins [$gate getName]/CLK] \
      -location [iterm_center [net_driver $feed]] \
      -buffer_name clkbuf_sram_feed_$sram_count -net_name clknet_sram_feed_$sram_count]
    set input [[[ord::get_db_block] findInst [get_full_name $feed_buffer]] findITerm A]
  }
  lappend sram_buffers [list $sram_pin $input [expr {$gate ne ""}]]
  incr sram_count
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set clock_name [get_name [lindex [all_clocks] 0]]
set register_mean [insertion_delay $clock_name [lindex $corners 0]]
foreach entry $sram_buffers {
  lassign $entry pin input follow
  set sram_pin [get_pins [[$pin getInst] getName]/clk]
  for {set step 0} {$step < $sram_hoist_steps} {incr step} {
    set lead [expr {$register_mean - [clock_arrival $sram_pin [lindex $corners 0] $clock_name]}]
    set driver [net_driver [$input getNet]]
    if {$lead >= $sram_clock_lead || $driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    set parent_driver [net_driver $parent]
    if {$follow && $parent_driver ne ""} {
      lassign [iterm_center $parent_driver] x y
      [$input getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    estimate_parasitics -placement
  }
  puts "cts: [[$pin getInst] getName]/clk from [[$input getNet] getName], [format %.1f $lead] ps ahead of the registers"
}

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
# earlier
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

# balance, with the srams hung on the tree
# The srams' buffers load leaf nets that the builder balanced without them, and gated
# branches are balanced against the ungated ones only roughly, so clock cells whose registers
# lie off the mean are moved once the srams are on the tree.
if {[info exists clock_balance_limit]} {
  balance_subtrees [list [[$block findBTerm $clock_name] getNet]] $clock_balance_limit 6
}

# A tree that comes out short of its insertion delay gets delay cells at its root, which
# move every register and SRAM pin alike.
if {[info exists clock_root_delay_cells]} {
  set delay_count 0
  foreach cell $clock_root_delay_cells {
    set root_loads {}
    foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [iterm_center $iterm] x y
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $root_loads -location [list $x $y] \
      -buffer_name clkbuf_root_delay_$delay_count -net_name clknet_root_delay_$delay_count
    incr delay_count
  }
  estimate_parasitics -placement
}

# timing with the tree
report_clocks "clock tree"
report_stage "clock tree"
set insertion [insertion_delay $clock_name [lindex $corners 0]]
if {abs($insertion - $clock_insertion_delay) > $clock_insertion_tolerance} {
  error "cts: insertion delay [format %.1f $insertion] ps, stated $clock_insertion_delay ps"
}

# ports: their buffers back, and hold delay on the inputs
buffer_bare_ports
add_port_hold_cells
add_shift_hold_cells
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
