# a cell for a port stands just inside the core beside its pin, or the tool places it by the loads
proc port_place {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set core [$block getCoreArea]
  set inset [expr {round(([info exists ::port_cell_inset] ? $::port_cell_inset : 2.0) * $dbu)}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# a port cell placed inside a fenced region joins its group
proc join_port_region {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
          && [$inst getGroup] eq "NULL"} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc join_port_regions {} {
  foreach port [concat [all_inputs] [all_outputs]] {
    set place [port_place $port]
    foreach iterm [[port_net $port] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        join_port_region $inst {*}$place
      }
    }
  }
}

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
}

# every port has a buffer or delay cell of its own at the edge; at the top that holds for a
# port that meets a partition's pin alone too
proc port_is_bare {port} {
  global partition_masters
  foreach iterm [[port_net $port] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      if {[info exists partition_masters] && [$master getName] in $partition_masters} {
        return 1
      }
    } elseif {![regexp {^(BUF|HB)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc port_meets_cells {port} {
  foreach iterm [[port_net $port] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Timing repair can rebuild the logic behind a port onto the port's own net, which leaves the
# port without its buffer, so such a port gets a buffer again. An input's buffer takes over
# every load, and an output's buffer drives the port alone.
proc buffer_bare_ports {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $port_buffer_cell]
  set count 0
  foreach port [all_inputs -no_clocks] {
    if {[port_is_bare $port]} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[port_net $port] getName]] \
        -location [port_place $port] -buffer_name port_buffer -net_name port_buffer]
      join_port_region [$block findInst [get_full_name $buffer]] {*}[port_place $port]
      incr count
    }
  }
  foreach port [all_outputs] {
    if {[port_is_bare $port]} {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set buffer [odb::dbInst_create $block $master port_buffer_out_$count]
      set output [odb::dbNet_create $block port_buffer_out_net_$count]
      [$buffer findITerm A] connect $net
      $bterm disconnect
      # a net left inside with the port's name would read as the port in the DEF
      if {[$net getName] eq [$bterm getName]} {
        $net rename port_buffer_in_net_$count
      }
      $bterm connect $output
      [$buffer findITerm Y] connect $output
      lassign [port_place $port] x y
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      join_port_region $buffer $x $y
      incr count
    }
  }
  puts "ports: $count ports buffered again"
}

# Every input has a least delay of 0 at the registers' mean clock arrival, and the early and
# late derates of the tree alone then take some 30 ps at the slow corner, so most inputs miss
# hold. A delay cell goes on the port ahead of its fanout, where one cell serves every load.
proc port_hold_slack {port} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set path [find_timing_paths -from $port -path_delay min -corner $corner]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc port_setup_slack {port} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set path [find_timing_paths -from $port -path_delay max -corner $corner]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc port_hold_margin {port} {
  global hold_margin port_hold_margins
  if {[info exists port_hold_margins]} {
    foreach {pattern margin} $port_hold_margins {
      if {[string match $pattern [get_full_name $port]]} {
        return $margin
      }
    }
  }
  return $hold_margin
}

proc add_port_hold_cells {} {
  global hold_cells port_hold_cell port_hold_setup_reserve
  unset_dont_use $hold_cells
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach port [all_inputs -no_clocks] {
      # inputs into clock gate enables, which are clocked early, have no setup to spare
      if {[port_meets_cells $port] && [port_hold_slack $port] < [port_hold_margin $port]
          && [port_setup_slack $port] > $port_hold_setup_reserve} {
        set cell [insert_buffer -buffer_cell $port_hold_cell -net [get_nets [[port_net $port] getName]] \
          -location [port_place $port] -buffer_name port_hold -net_name port_hold]
        join_port_region [[ord::get_db_block] findInst [get_full_name $cell]] {*}[port_place $port]
        # setup repair would size a delay cell up into a fast buffer
        set_dont_touch $cell
        incr added
      }
    }
    estimate_parasitics -placement
    puts "ports: hold round $round, $added delay cells"
    if {$added == 0} {
      break
    }
  }
  set_dont_use $hold_cells
}

# The flow times the functional mode alone, where these inputs' paths are cut, so their
# delay cells are set by name from the shift mode's hold and removal misses.
proc add_shift_hold_cells {} {
  global hold_cells port_hold_cell shift_hold_ports
  if {![info exists shift_hold_ports]} {
    return
  }
  unset_dont_use $hold_cells
  set added 0
  # each port with the number of cells in series that it gets
  foreach {name count} $shift_hold_ports {
    set port [get_ports $name]
    for {set cell_count 0} {$cell_count < $count} {incr cell_count} {
      set cell [insert_buffer -buffer_cell $port_hold_cell -net [get_nets [[port_net $port] getName]] \
        -location [port_place $port] -buffer_name port_shift_hold -net_name port_shift_hold]
      join_port_region [[ord::get_db_block] findInst [get_full_name $cell]] {*}[port_place $port]
      set_dont_touch $cell
      incr added
    }
  }
  # an input that also reaches an output port in the functional mode has no setup to spare for
  # a cell at the port, so its shift-mode cell goes in front of the named load pins alone, one
  # cell for each net that feeds them
  if {[info exists ::shift_hold_loads]} {
    foreach {port pattern} $::shift_hold_loads {
      set nets {}
      foreach pin [get_pins $pattern] {
        dict lappend nets [get_full_name [get_net -of_objects $pin]] $pin
      }
      if {[dict size $nets] == 0} {
        error "ports: no pins match $pattern, the shift-mode loads of $port"
      }
      dict for {net pins} $nets {
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set cell [insert_buffer -buffer_cell $port_hold_cell -load_pins $pins \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name load_shift_hold -net_name load_shift_hold]
        set_dont_touch $cell
        puts "ports: delay cell [get_full_name $cell] for $port in front of [llength $pins] pins of $net"
        incr added
      }
    }
  }
  set_dont_use $hold_cells
  estimate_parasitics -placement
  puts "ports: $added delay cells for the shift mode"
}

# the port nets are kept from later repair, so that every port keeps its buffer
proc hold_port_nets {} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[port_is_bare $port]} {
      error "ports: [get_full_name $port] meets logic with no buffer between"
    }
    [port_net $port] setDoNotTouch 1
  }
}
