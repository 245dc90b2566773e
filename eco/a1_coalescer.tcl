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

# registers by their RTL names, which synthesis keeps; the database may escape a bit's brackets
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern\(\\\$_DFF.*\)?\$" [$inst getName]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# The kit's scan flop has only QN, so every register is read here by its complement.
proc inverted_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName] drives nothing"
  }
  return $net
}

set flag [find_register replay_full_q]
set reset [find_register rst_q]

# the gates below decode a free count of four bits, which eight replay entries give
set free_bits 0
foreach inst [$block getInsts] {
  if {[regexp {^u_replay\.free_q\\?\[} [$inst getName]] && [is_register $inst]} {
    incr free_bits
  }
}
if {$free_bits != 4} {
  eco_error "the replay queue's free count has $free_bits bits, and the change decodes 4"
}
set free_count {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend free_count [find_register "u_replay\\.free_q\\\\?\\\[$bit\\\\?\\\]"]
}
set flag_n [inverted_output $flag]
set reset_n [inverted_output $reset]

# The flag reaches its port through an inverter, whose output is the flag itself. Where none
# is found, a spare inverter beside the register makes it.
set flag_net ""
foreach iterm [$flag_n getITerms] {
  if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
    set flag_net [output_net [$iterm getInst]]
  }
}

set clear_port [$block findBTerm status_clear]
if {$clear_port eq "NULL"} {
  eco_error "no port status_clear"
}
set clear_net [$clear_port getNet]
if {$clear_net eq "NULL"} {
  set clear_net [new_net status_clear]
  $clear_port connect $clear_net
}
set pin_box [$clear_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_center [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]

# paths into the two registers, before and after, the worst of both corners
proc d_slack {name check} {
  set path [find_timing_paths -to [get_pins $name/D] -path_delay $check]
  return [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "no path"}]
}

proc register_slacks {} {
  global flag clear_flop
  set slacks {}
  set targets [list flag [$flag getName]]
  if {[info exists clear_flop]} {
    lappend targets clear [$clear_flop getName]
  }
  foreach {label name} $targets {
    foreach check {max min} {
      dict set slacks $label $check [d_slack $name $check]
    }
  }
  return $slacks
}

set placement_before [placement]
set slack_before [register_slacks]
set worst_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set slow_hold_before [worst_slack -min -corner slow]
report_stage "A0 routed"

# The clear register is a spare flop beside the port, behind a spare buffer that stands as the
# port's input buffer and a NOR2 that clears it in reset. The gates go beside the flag register,
# which A0 already places and scans with its input tied low.
global_route -start_incremental

set clear_buffer [take_spare buf $pin_center]
set clear_inverter [take_spare {inv[0-9]+} [inst_center $clear_buffer]]
set clear_gate [take_spare nor2 [inst_center $clear_buffer]]
set clear_flop [take_spare flop [inst_center $clear_buffer]]
set gate_target [centroid [concat [list $flag] $free_count]]
set empty_low [take_spare nand2 $gate_target]
set empty_high [take_spare nand2 $gate_target]
set full_gate [take_spare nor2 $gate_target]
set keep_gate [take_spare aoi22 [inst_center $flag]]
set next_gate [take_spare nor2 [inst_center $flag]]
if {$flag_net eq ""} {
  set flag_inverter [take_spare {inv[0-9]+} [inst_center $flag]]
  set flag_net [new_net replay_full_flag]
  reconnect [$flag_inverter findITerm A] $flag_n
  reconnect [$flag_inverter findITerm Y] $flag_net
}

# rewire
# clear_q takes rst_q & status_clear, and replay_full_q takes
# rst_q & (full | replay_full_q & ~clear_q), with full = (free_q == 0)
set clear_buffered [new_net status_clear_buffered]
set clear_input_n [new_net status_clear_n]
set clear_next [new_net clear_next]
set clear_n [inverted_output $clear_flop]
set full_low_n [new_net replay_free_low_nonzero]
set full_high_n [new_net replay_free_high_nonzero]
set full [new_net replay_full]
set kept_n [new_net replay_full_kept_n]
set next [new_net replay_full_next]

foreach {gate pin net} [list \
    $clear_buffer A $clear_net $clear_buffer Y $clear_buffered \
    $clear_inverter A $clear_buffered $clear_inverter Y $clear_input_n \
    $clear_gate A $clear_input_n $clear_gate B $reset_n $clear_gate Y $clear_next $clear_flop D $clear_next \
    $empty_low A [inverted_output [lindex $free_count 0]] $empty_low B [inverted_output [lindex $free_count 1]] \
    $empty_low Y $full_low_n \
    $empty_high A [inverted_output [lindex $free_count 2]] $empty_high B [inverted_output [lindex $free_count 3]] \
    $empty_high Y $full_high_n \
    $full_gate A $full_low_n $full_gate B $full_high_n $full_gate Y $full \
    $keep_gate A1 $full $keep_gate A2 $full $keep_gate B1 $flag_net $keep_gate B2 $clear_n $keep_gate Y $kept_n \
    $next_gate A $reset_n $next_gate B $kept_n $next_gate Y $next] {
  reconnect [$gate findITerm $pin] $net
}
reconnect [$flag findITerm D] $next

# hold at the clear register
# The port's least input delay is 0 from the mean clock arrival, and the spare flop's leaf may be
# later than the mean. A0 meets such hold with delay cells, which the spares lack, so spare
# buffers of the next groups are strung in front of D until the estimate leaves the margin.
set hold_margin 15
set hold_buffers 0
while {1} {
  set slack [d_slack [$clear_flop getName] min]
  if {![string is double -strict $slack]} {
    eco_error "no timed path into [$clear_flop getName]/D"
  }
  if {$slack >= $hold_margin} {
    break
  }
  set delay_buffer [take_spare buf [inst_center $clear_flop]]
  set delayed [new_net status_clear_delayed_$hold_buffers]
  reconnect [$delay_buffer findITerm A] [[$clear_flop findITerm D] getNet]
  reconnect [$delay_buffer findITerm Y] $delayed
  reconnect [$clear_flop findITerm D] $delayed
  incr hold_buffers
}
puts "a1 eco: $hold_buffers spare buffers for hold in front of [$clear_flop getName]"

# The spare flop takes the RTL register's name, in the form that synthesis gives the flag, so
# that an equivalence check pairs it by name; only the DEF and the netlist carry the name.
set spare_name [$clear_flop getName]
set clear_name [string map {replay_full_q clear_q} [$flag getName]]
if {[$block findInst $clear_name] ne "NULL" || ![$clear_flop rename $clear_name]} {
  eco_error "cannot name $spare_name $clear_name"
}
puts "a1 eco: $spare_name renamed $clear_name"
foreach inst $used_spares {
  if {![is_register $inst]} {
    $inst setDoNotTouch 1
  }
}

set nets_changed [route_changed_nets]
check_placement_kept $placement_before [list $spare_name $clear_name]
write_outputs

# results
set slack_after [register_slacks]
set worst_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
set slow_hold_after [worst_slack -min -corner slow]
report_stage "A1 routed"
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/endpoints.txt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_path_$corner.txt
  report_checks -path_delay min -corner $corner -fields {capacitance slew fanout} > $stage_dir/worst_hold_path_$corner.txt
}
close [open $stage_dir/paths_after.txt w]
foreach name [list [$flag getName] [$clear_flop getName]] {
  foreach corner $corners {
    foreach check {max min} {
      report_checks -to [get_pins $name/D] -path_delay $check -corner $corner -fields {capacitance slew fanout} \
        -digits 1 >> $stage_dir/paths_after.txt
    }
  }
}

set report [open $stage_dir/slack.txt w]
puts $report [format "%-30s %-12s %10s %10s" register check before after]
foreach {label name} [list flag [$flag getName] clear [$clear_flop getName]] {
  foreach {check title} {max setup min hold} {
    set before [expr {[dict exists $slack_before $label] ? [dict get $slack_before $label $check] : "no register"}]
    puts $report [format "%-30s %-12s %10s %10s" $name $title $before [dict get $slack_after $label $check]]
  }
}
puts $report "worst setup of the level at SS: [format %.1f $worst_before] ps before, [format %.1f $worst_after] ps after"
puts $report "worst hold of the level at FF: [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after"
puts $report "worst hold of the level at SS: [format %.1f $slow_hold_before] ps before, [format %.1f $slow_hold_after] ps after"
puts $report "clear register [$clear_flop getName] (spare $spare_name), its clock on [[[$clear_flop findITerm CLK] getNet] getName],\
  $hold_buffers spare buffers for hold"
puts $report "nets with changed pins: $nets_changed; cells moved, added or removed: 0 of [dict size $placement_before]"
close $report
report_spares $stage_dir/slack.txt [inst_center $flag] [concat [list $flag] $free_count]
puts [read [open $stage_dir/slack.txt]]

dict for {label checks} $slack_after {
  dict for {check slack} $checks {
    if {![string is double -strict $slack] || $slack < 0} {
      eco_error "the $label register has $slack ps of [expr {$check eq "max" ? "setup" : "hold"}] slack"
    }
  }
}
