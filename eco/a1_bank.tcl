source [file dirname [info script]]/eco_common.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_layers
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set block [ord::get_db_block]
file mkdir $stage_dir
file delete $stage_dir/timing.txt $stage_dir/slack.txt

# nets of the term
set hit_net [find_net u_tag_loop.tag_hit]
set valid_net [find_net u_tag_loop.sector_valid]
set stall_net [find_net u_tag_loop.stall_fill_full]

# In A0 the stall term is the full flag itself. Synthesis keeps the net by name, but the pop may
# read the flag or its complement from any net of the buffer and inverter chain that drives it,
# so the chain is followed upstream with its polarity.
set chain [list $stall_net 1]
set chain_cells {}
set net $stall_net
set polarity 1
while {1} {
  set driver [[driver_of $net] getInst]
  if {![is_repeater $driver]} {
    break
  }
  lappend chain_cells [$driver getName]
  set net [[$driver findITerm A] getNet]
  if {[is_inverter $driver]} {
    set polarity [expr {!$polarity}]
  }
  lappend chain $net $polarity
}
foreach {net polarity} $chain {
  puts "a1 eco: full flag [expr {$polarity ? "on" : "inverted on"}] [$net getName]"
}

# registers behind a load pin, through logic cells
proc fanout_endpoints {iterm} {
  set seen [dict create]
  set endpoints [dict create]
  set front [list $iterm]
  while {[llength $front]} {
    set next {}
    foreach input $front {
      set inst [$input getInst]
      set name [$inst getName]
      if {[is_register $inst]} {
        dict set endpoints $name 1
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  return [dict keys $endpoints]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# pop loads
# A load whose fanout reaches the pop's registers moves to the A1 term of its polarity. The fill
# table reads its own full flag to load a free entry and the send order, and those loads keep the
# A0 flag. A repeater that feeds both is followed to its loads, and a logic cell that feeds both
# stops the script.
set pop_sinks {u_request_queue.* u_data_fifo.* u_tag_loop.hit_event_q* u_tag_loop.miss_event_q*}
set full_only_sinks {u_fill_table.g_entry* u_fill_table.order_q*}
set moves {}

proc sort_load {iterm polarity} {
  global pop_sinks full_only_sinks moves
  set pop 0
  set full_only 0
  foreach endpoint [fanout_endpoints $iterm] {
    incr pop [matches_any $endpoint $pop_sinks]
    incr full_only [matches_any $endpoint $full_only_sinks]
  }
  set inst [$iterm getInst]
  if {!$pop} {
    puts "a1 eco: [pin_name $iterm] stays, no pop register behind it"
  } elseif {!$full_only} {
    puts "a1 eco: [pin_name $iterm] moves, $pop pop registers behind it"
    lappend moves $iterm $polarity
  } elseif {[is_repeater $inst]} {
    set load_polarity [expr {[is_inverter $inst] ? !$polarity : $polarity}]
    foreach load [[output_net $inst] getITerms] {
      if {[$load isInputSignal]} {
        sort_load $load $load_polarity
      }
    }
  } else {
    eco_error "[pin_name $iterm] feeds both the pop and the fill table's entry load"
  }
}

foreach {net polarity} $chain {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $chain_cells} {
      sort_load $iterm $polarity
    }
  }
}
if {![llength $moves]} {
  eco_error "nothing on the full flag's chain reaches the pop"
}
set pop_cells {}
set inverted_loads 0
foreach {iterm polarity} $moves {
  lappend pop_cells [$iterm getInst]
  incr inverted_loads [expr {!$polarity}]
}
set pop_center [centroid $pop_cells]

# sink groups and slack
set sink_groups {
  "request queue" {u_request_queue.head* u_request_queue.next* u_request_queue.store_* u_request_queue.u_head_gate* u_request_queue.u_next_gate*}
  "credit return" {u_request_queue.credit_q*}
  "data fifo write" {u_data_fifo.*}
  "lookup events" {u_tag_loop.hit_event_q* u_tag_loop.miss_event_q*}
}
set sources {
  tag_hit {-through u_tag_loop.tag_hit}
  sector_valid {-through u_tag_loop.sector_valid}
  fill_state {-from u_fill_table.state_q*}
}

proc path_args {source} {
  lassign $source option name
  if {$option eq "-from"} {
    return [list -from [get_cells $name]]
  }
  return [list -through [get_nets $name]]
}

proc group_slacks {} {
  global sink_groups sources
  set slacks {}
  foreach {group patterns} $sink_groups {
    foreach {label source} $sources {
      set path [find_timing_paths {*}[path_args $source] -to [get_cells $patterns] -path_delay max -corner slow]
      if {[llength $path]} {
        dict set slacks $group $label [format %.1f [get_property $path slack]]
      } else {
        dict set slacks $group $label "no path"
      }
    }
  }
  return $slacks
}

proc report_group_paths {file} {
  global sink_groups sources
  close [open $file w]
  foreach {group patterns} $sink_groups {
    foreach {label source} $sources {
      report_checks {*}[path_args $source] -to [get_cells $patterns] -path_delay max -corner slow \
        -fields {capacitance slew fanout} -digits 1 >> $file
    }
  }
}

set placement_before [placement]
set slack_before [group_slacks]
set worst_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
report_group_paths $stage_dir/paths_before.txt
report_stage "A0 routed"

# The AOI22 forms the stall from the late hit signals in one stage, and sits between their drivers
# and the pop loads. Inverters go beside it: one for the complement of the full flag where the
# chain carries none, one for loads that read the stall inverted.
global_route -start_incremental

set gate_target [centroid [concat $pop_cells [list [[driver_of $hit_net] getInst] [[driver_of $valid_net] getInst]]]]
set gate [take_spare aoi22 $gate_target]
set not_full ""
foreach {net polarity} $chain {
  if {!$polarity && $not_full eq ""} {
    set not_full $net
  }
}
if {$not_full eq ""} {
  set full_inverter [take_spare {inv[0-9]+} [inst_center $gate]]
}
if {$inverted_loads} {
  set stall_inverter [take_spare {inv[0-9]+} [inst_center $gate]]
}

# rewire
if {[$block findNet u_tag_loop.fill_table_full] eq "NULL"} {
  $stall_net rename u_tag_loop.fill_table_full
} else {
  $stall_net rename u_tag_loop.stall_fill_full_a0
}
set stall_a1 [new_net u_tag_loop.stall_fill_full]
if {$not_full eq ""} {
  set not_full [new_net u_tag_loop.fill_table_not_full]
  reconnect [$full_inverter findITerm A] $stall_net
  reconnect [$full_inverter findITerm Y] $not_full
}
foreach {pin net} [list A1 $hit_net A2 $valid_net B1 $not_full B2 $not_full Y $stall_a1] {
  reconnect [$gate findITerm $pin] $net
}
if {$inverted_loads} {
  set stall_a1_n [new_net u_tag_loop.stall_fill_full_n]
  reconnect [$stall_inverter findITerm A] $stall_a1
  reconnect [$stall_inverter findITerm Y] $stall_a1_n
}
foreach {iterm polarity} $moves {
  reconnect $iterm [expr {$polarity ? $stall_a1 : $stall_a1_n}]
}
foreach inst $used_spares {
  $inst setDoNotTouch 1
}

set nets_changed [route_changed_nets]
check_placement_kept $placement_before
write_outputs

# results
set slack_after [group_slacks]
set worst_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
report_group_paths $stage_dir/paths_after.txt
report_checks -through [get_nets u_tag_loop.stall_fill_full] -path_delay max -corner slow \
  -fields {capacitance slew fanout} -digits 1 > $stage_dir/stall_path_after.txt
report_stage "A1 routed"
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_path_$corner.txt
  report_checks -path_delay min -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_hold_path_$corner.txt
}

proc worst {slacks labels} {
  set least ""
  dict for {group by_source} $slacks {
    foreach label $labels {
      set slack [dict get $by_source $label]
      if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
        set least $slack
      }
    }
  }
  return $least
}

set report [open $stage_dir/slack.txt w]
puts $report [format "%-16s %-14s %10s %10s %10s" group source before after change]
foreach {group patterns} $sink_groups {
  foreach {label source} $sources {
    set before [dict get $slack_before $group $label]
    set after [dict get $slack_after $group $label]
    set change ""
    if {[string is double -strict $before] && [string is double -strict $after]} {
      set change [format %.1f [expr {$after - $before}]]
    }
    puts $report [format "%-16s %-14s %10s %10s %10s" $group $label $before $after $change]
  }
}
set reserve_before [worst $slack_before {tag_hit sector_valid}]
set reserve_after [worst $slack_after {tag_hit sector_valid}]
puts $report "worst from tag_hit and sector_valid to the pop's sinks: $reserve_before ps before, $reserve_after ps\
  after, a cost of [format %.1f [expr {$reserve_before - $reserve_after}]] ps"
puts $report "worst setup of the level at SS: [format %.1f $worst_before] ps before, [format %.1f $worst_after] ps after"
puts $report "worst hold of the level at FF: [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after"
foreach {iterm polarity} $moves {
  puts $report "moved to the A1 term[expr {$polarity ? "" : ", inverted"}]: [pin_name $iterm]"
}
puts $report "nets with changed pins: $nets_changed; cells moved, added or removed: 0 of [dict size $placement_before]"
close $report
report_spares $stage_dir/slack.txt $pop_center $pop_cells
puts [read [open $stage_dir/slack.txt]]

if {$reserve_after < 0} {
  eco_error "the A1 term misses setup by [expr {-$reserve_after}] ps"
}
