source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl

# Hold repair on the detailed routes
# Repair on the global routes leaves hold with its margin, but the detailed routes of the clock
# nets move the leaves' arrivals by up to some 20 ps, so a few paths end below 0. This stage
# reads the routed database and the parasitics that the extraction session wrote from it,
# inserts delay cells where hold falls short of the margin, and routes only the nets whose pins
# changed. Every other cell is locked while the new ones are legalized. Where a level sets a
# setup margin for it, setup is repaired first in the same way.

read_block_views
read_stage route
set ::clock_tree_built 1
read_constraints
set_layers

set block [ord::get_db_block]
file mkdir $stage_dir
file delete $stage_dir/timing.txt
read_routed_parasitics $stage_dir/routed.spef
report_stage "routed, extracted"

# cells before the change, with their masters, places and placement status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# clock leaves
# Routing spreads the registers that the tree builder balanced. Where a level's settings ask
# for it (clock_leaf_balance: limit in ps, cell), each leaf whose registers are clocked more
# than the limit ahead of the registers' mean on the routed, extracted clock nets takes the
# cell at its driver, ahead of the repairs of this stage.
if {[info exists clock_leaf_balance]} {
  lassign $clock_leaf_balance leaf_limit leaf_cell
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set all_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pins {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend pins [get_pins "[$load getName]/CLK"]
    }
    if {$leaf && [llength $pins] > 0 && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend leaves [list $inst $pins]
      lappend all_pins {*}$pins
    }
  }
  set sum 0.0
  foreach pin $all_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set register_mean [expr {$sum / max(1, [llength $all_pins])}]
  set leaf_count 0
  foreach leaf $leaves {
    lassign $leaf inst pins
    set leaf_sum 0.0
    foreach pin $pins {
      set leaf_sum [expr {$leaf_sum + [get_property $pin arrival_max_rise]}]
    }
    if {$leaf_sum / [llength $pins] < $register_mean - $leaf_limit} {
      lassign [[$inst findITerm Y] getAvgXY] found x y
      insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_leaf_$leaf_count -net_name clknet_leaf_$leaf_count
      incr leaf_count
    }
  }
  puts "hold eco: $leaf_count of [llength $leaves] clock leaves more than $leaf_limit ps ahead of the mean [format %.1f $register_mean] ps take a $leaf_cell"
}

if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $route_setup_margin
set_dont_use $hold_cells

# port delay cells on paths near a setup miss
# The delay cells at the input ports are held from repair, so a path that misses setup through
# one keeps it. A level that sets eco_port_hold_swap {flavor setup hold} swaps each such cell on
# a path with less than the setup slack at the first corner to that flavor, which has the same
# footprint and pins, and swaps it back where its endpoint would then keep less than the hold
# slack at the last corner.
if {[info exists eco_port_hold_swap]} {
  lassign $eco_port_hold_swap swap_flavor swap_setup swap_hold
  set setup_corner [lindex $corners 0]
  set hold_corner [lindex $corners end]
  set swapped 0
  set kept 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_setup -corner $setup_corner] {
    set endpoint [get_pins [get_full_name [get_property $path_end endpoint]]]
    foreach point [get_property $path_end points] {
      set inst [$block findInst [lindex [split [get_full_name [get_property $point pin]] /] 0]]
      if {$inst eq "NULL" || ![string match port_hold* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_R$} $master -> stem]} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${stem}_$swap_flavor]
      set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint -corner $hold_corner] 0]
      if {$hold_path ne "" && [get_property $hold_path slack] < $swap_hold} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr kept
      } else {
        incr swapped
      }
      $inst setDoNotTouch 1
    }
  }
  puts "hold eco: $swapped port delay cells on paths under $swap_setup ps of setup take the $swap_flavor flavor, $kept keep theirs for hold"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets of every new, resized or moved cell lose their wires and are routed again
set changed {}
set added 0
set altered 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr altered
  } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
puts "hold eco: $added cells added, $altered resized or moved, [dict size $changed] nets routed again"

# router retries
# Where a level's settings ask for it (eco_route_retries: rounds and keep-out in um), the nets
# that the router's report names in a violation lose their wires and are routed again while
# violations remain. Where a marker names a cell or block, a blockage on the marker's layer,
# the keep-out larger than the marker, holds the net's new route off it during that round.
# The stage fails if any violation is left after fill.
if {[info exists eco_route_retries]} {
  lassign $eco_route_retries retry_rounds retry_keepout
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($retry_keepout * $dbu)}]
  for {set round 1} {$round <= $retry_rounds} {incr round} {
    set markers [violation_markers $stage_dir/route_drc.rpt]
    if {[llength $markers] == 0} {
      break
    }
    set nets {}
    set blockages {}
    foreach marker $markers {
      lassign $marker names instances layer x1 y1 x2 y2
      foreach name $names {
        dict set nets $name 1
      }
      if {[llength $instances] > 0} {
        lappend blockages [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
          [expr {round($x1 * $dbu) - $keepout}] [expr {round($y1 * $dbu) - $keepout}] \
          [expr {round($x2 * $dbu) + $keepout}] [expr {round($y2 * $dbu) + $keepout}]]
      }
    }
    global_route -start_incremental
    foreach name [dict keys $nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    puts "hold eco: retry $round routed [dict size $nets] nets again with [llength $blockages] blockages,\
      [count_violations $stage_dir/route_drc.rpt] violations left"
  }
}

# fill and supplies
filler_placement $fill_cells
connect_supplies
check_placement

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations [count_violations $stage_dir/drc.rpt]
set report [open $stage_dir/timing.txt a]
puts $report "hold eco: $added cells added, $altered resized or moved, [dict size $changed] nets routed again"
puts $report "router violations after fill: $violations"
close $report
puts "hold eco: $violations router violations after fill"
if {[info exists eco_route_retries] && $violations > 0} {
  error "hold eco: $violations router violations left after $retry_rounds retries"
}

report_figures
save_stage
