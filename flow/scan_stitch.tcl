set block [ord::get_db_block]
set db [ord::get_db]
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable [$block findNet scan_en]

set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
  }
}

proc by_y {a b} {
  return [expr {[lindex [inst_center $a] 1] < [lindex [inst_center $b] 1] ? -1 : 1}]
}

proc by_x {a b} {
  return [expr {[lindex [inst_center $a] 0] < [lindex [inst_center $b] 0] ? -1 : 1}]
}

proc port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {[$box yMin] + [$box yMax]}]
}

# A chain that comes out of a partition takes a segment of top flops behind the partition's
# own chain, and the segments are sized so that every chain of a clock comes out near one
# length. The segments go behind the partitions, so that the partitions' scan inputs stay on
# the ports as in the RTL. The partition's output is found back from the port through any
# repeaters that placement put on the way, which the segment then replaces.
proc partition_exit {chain} {
  set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} {
    return {}
  }
  set net [$port getNet]
  set repeaters {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $driver $net $repeaters]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    lappend repeaters $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc partition_chain_length {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> index
  set file $::env(BUILD_DIR)/$master/place/scan_chains.txt
  set source [open $file]
  set lengths [read $source]
  close $source
  if {![dict exists $lengths $index]} {
    error "scan stitch: $file gives no length for chain $index of $master"
  }
  return [dict get $lengths $index]
}

proc center_of_iterm {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc center_of_port {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each flop goes to the nearest chain that has room, taking the closest pairs first. The
# room is 1 % over the even share, so that the last flops need not cross the die.
proc plan_segments {flops chains} {
  set exits {}
  set lengths {}
  set anchors {}
  set total [llength $flops]
  foreach chain $chains {
    set exit [partition_exit $chain]
    if {[llength $exit]} {
      set length [partition_chain_length [lindex $exit 0]]
      lappend anchors [center_of_iterm [lindex $exit 0]]
    } else {
      set length 0
      lappend anchors [center_of_port scan_out\[$chain\]]
    }
    lappend exits $exit
    lappend lengths $length
    incr total $length
  }
  set target [expr {int(ceil(1.01 * $total / [llength $chains]))}]
  set room [lmap length $lengths {expr {max(0, $target - $length)}}]

  set pairs {}
  set index 0
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set chain_index 0
    foreach anchor $anchors {
      lassign $anchor ax ay
      lappend pairs [list [expr {abs($x - $ax) + abs($y - $ay)}] $index $chain_index]
      incr chain_index
    }
    incr index
  }
  set taken [lrepeat [llength $flops] 0]
  set segments [lrepeat [llength $chains] {}]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance index chain_index
    if {[lindex $taken $index] || [lindex $room $chain_index] == 0} {
      continue
    }
    lset taken $index 1
    lset room $chain_index [expr {[lindex $room $chain_index] - 1}]
    set segment [lindex $segments $chain_index]
    lappend segment [lindex $flops $index]
    lset segments $chain_index $segment
  }
  return [list $segments $exits $lengths $anchors]
}

# strips of alternate direction, an even count of them, so that a chain starts and ends on
# the west side of its flops
proc serpentine {flops} {
  set strip_height 4.0
  set flops [lsort -command by_y $flops]
  set size [llength $flops]
  if {$size == 0} {
    return {}
  }
  set low [lindex [inst_center [lindex $flops 0]] 1]
  set high [lindex [inst_center [lindex $flops end]] 1]
  set strips [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $strip_height))))}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lsort -command by_x [lrange $flops [expr {$s * $size / $strips}] [expr {($s + 1) * $size / $strips - 1}]]]
    if {$s % 2} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
  }
  return $order
}

proc stitch {net order} {
  set block [ord::get_db_block]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getName]_qn]
      $output connect $net
    }
  }
  return $net
}

# The last flop of a chain may hold no reset, so the port takes it through an AND with the
# scan enable. The output then stays low outside shift, as in the RTL, and is never unknown
# after reset. The ports leave the tie net that they share, and its tie cell goes with the last.
proc gate_scan_output {chain net last} {
  global scan_out_gate scan_enable
  set block [ord::get_db_block]
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [$tie_net getBTerms]] == 0 && [llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  set output [odb::dbNet_create $block scan_out_gate_${chain}_y]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  $port connect $output
}

proc distance_to {inst point} {
  lassign [inst_center $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set chain_lengths {}
foreach {clock chains} $scan_chains {
  set flops [dict get $domains $clock]
  set into_partitions [llength [lmap chain $chains {expr {[llength [partition_exit $chain]] ? $chain : [continue]}}]]

  # chains of the level's own flops alone, each over a band of them by y
  if {!$into_partitions} {
    set flops [lsort -command by_y $flops]
    set chains [lsort -command {apply {{a b} {expr {[port_y scan_in\[$a\]] - [port_y scan_in\[$b\]]}}}} $chains]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set c 0} {$c < $chain_count} {incr c} {
      set chain [lindex $chains $c]
      set order [serpentine [lrange $flops [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]]
      set net [stitch [$block findNet scan_in\[$chain\]] $order]
      gate_scan_output $chain $net [lindex $order end]
      dict set chain_lengths $chain [llength $order]
      puts "scan stitch: chain $chain on $clock, [llength $order] flops"
    }
    continue
  }

  # top segments behind the partitions' chains
  lassign [plan_segments $flops $chains] segments exits lengths anchors
  set partition_outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        incr partition_outputs [string match scan_out* [[$iterm getMTerm] getName]]
      }
    }
  }
  set found [llength [lmap exit $exits {expr {[llength $exit] ? 1 : [continue]}}]]
  if {$found != $partition_outputs} {
    error "scan stitch: $found chains come out of a partition, which have $partition_outputs scan outputs"
  }
  foreach chain $chains segment $segments exit $exits length $lengths anchor $anchors {
    set order [serpentine $segment]
    if {![llength $order]} {
      if {![llength $exit]} {
        error "scan stitch: chain $chain has no partition and no flop"
      }
      dict set chain_lengths $chain $length
      continue
    }
    if {[llength $exit]} {
      # a segment starts beside the partition's scan output
      if {[distance_to [lindex $order end] $anchor] < [distance_to [lindex $order 0] $anchor]} {
        set order [lreverse $order]
      }
      lassign $exit iterm head repeaters
      set port [$block findBTerm scan_out\[$chain\]]
      $port disconnect
      foreach inst $repeaters {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && $output ne $head && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
      gate_scan_output $chain [stitch $head $order] [lindex $order end]
      set inner "[[$iterm getInst] getName] chain [regexp -inline {\d+} [[$iterm getMTerm] getName]] $length + "
    } else {
      if {[distance_to [lindex $order 0] $anchor] < [distance_to [lindex $order end] $anchor]} {
        set order [lreverse $order]
      }
      gate_scan_output $chain [stitch [$block findNet scan_in\[$chain\]] $order] [lindex $order end]
      set inner ""
    }
    dict set chain_lengths $chain [expr {[llength $order] + $length}]
    puts "scan stitch: chain $chain on $clock, $inner[llength $order] top flops, [expr {[llength $order] + $length}] flops"
  }
}

file mkdir $stage_dir
set report [open $stage_dir/scan_chains.txt w]
dict for {chain length} $chain_lengths {
  puts $report "$chain $length"
}
close $report
