# each chain takes a band of one clock's flops and runs through it in an even number of
# strips, so that it starts and ends on the west side of its band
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

set strip_height 4.0
foreach {clock chains} $scan_chains {
  set flops [lsort -command by_y [dict get $domains $clock]]
  set chains [lsort -command {apply {{a b} {expr {[port_y scan_in\[$a\]] - [port_y scan_in\[$b\]]}}}} $chains]
  set count [llength $flops]
  set chain_count [llength $chains]

  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set band [lrange $flops [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
    set low [lindex [inst_center [lindex $band 0]] 1]
    set high [lindex [inst_center [lindex $band end]] 1]
    set strips [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $strip_height))))}]
    set size [llength $band]

    set order {}
    for {set s 0} {$s < $strips} {incr s} {
      set strip [lsort -command by_x [lrange $band [expr {$s * $size / $strips}] [expr {($s + 1) * $size / $strips - 1}]]]
      if {$s % 2} {
        set strip [lreverse $strip]
      }
      lappend order {*}$strip
    }

    # stitch
    set previous [$block findNet scan_in\[$chain\]]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$flop getName]_qn]
        $output connect $previous
      }
    }

    # scan output gate
    # The last flop of a chain may hold no reset, so the port takes it through an AND with the
    # scan enable. The output then stays low outside shift, as in the RTL, and is never unknown
    # after reset. The ports leave the tie net that they share, and its tie cell goes with the last.
    set port [$block findBTerm scan_out\[$chain\]]
    set tie_net [$port getNet]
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
    set last [lindex $order end]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$chain]
    $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $gate setPlacementStatus PLACED
    set output [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $output
    $port connect $output
    puts "scan stitch: chain $chain on $clock, [llength $order] flops"
  }
}
