set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}

# group count from the cell area
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[is_scan_flop $inst] || [is_synchronizer [$inst getName]]} {
    lappend flops $inst
  }
}
set group_area 0.0
foreach {role name} $spare_cells {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
# groups for the finished layout, whose other cells grow by spare_growth from here
set group_count [expr {int(ceil($spare_target / (1.0 - $spare_target) * $spare_growth * $cell_area / $group_area))}]

# free places: row area outside macros and their keep-outs
proc in_rows {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set pitch [expr {min($spare_reach, sqrt(($core_ux - $core_lx) * ($core_uy - $core_ly) / $group_count))}]
while {1} {
  set places {}
  for {set y [expr {$core_ly + $pitch / 2}]} {$y < $core_uy} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_lx + $pitch / 2}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
      if {[in_rows $x $y]} {
        lappend places [list $x $y]
      }
    }
  }
  if {[llength $places] >= $group_count} {
    break
  }
  set pitch [expr {$pitch * 0.99}]
}

# The grid holds at least the count, and more where macros leave holes in it, so evenly
# spaced places beyond the count are dropped. The reach rule below adds a group wherever that
# leaves a flop too far from one.
if {[llength $places] > $group_count} {
  set grid $places
  set places {}
  for {set index 0} {$index < $group_count} {incr index} {
    lappend places [lindex $grid [expr {$index * [llength $grid] / $group_count}]]
  }
}

# one group beside the loads of the anchor net, which the A1 change will cut into
if {[info exists spare_anchor_net]} {
  set net [$block findNet $spare_anchor_net]
  if {$net eq "NULL"} {
    error "spares: no net $spare_anchor_net"
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  set anchor [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
  lappend places $anchor
  puts "spares: anchor group at [format {%.1f %.1f} {*}$anchor] for $loads loads of $spare_anchor_net"
}

# cover every flop
proc nearest {places x y} {
  set best 1e9
  foreach place $places {
    lassign $place px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}
# flops still move when they are legalized, most in the narrow channels of the top
set margin 10.0

# A flop can stand over a partition after global placement, and a group put there is split
# by legalization over the partition's sides, with its tie net running between them (B0 top,
# layout of 74e0a91: group 282 over u_bank2, a tie net of 0.82 ns slew at SS). A level that
# sets spare_places_in_rows moves such a place to the nearest point beside the blocked box
# where the group's row span is clear. The other levels keep the rule of their releases.
set places_in_rows [expr {[info exists spare_places_in_rows] && $spare_places_in_rows}]
set group_width 0.0
set blocked_boxes {}
if {$places_in_rows} {
  foreach {role name} $spare_cells {
    set group_width [expr {$group_width + [[$db findMaster $name] getWidth] / double($dbu)}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
# the rows by their lower edge, for the search below
set row_spans [dict create]
set row_base 0
set row_step 1
if {$places_in_rows} {
  set row_base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_step [expr {[$box yMax] - [$box yMin]}]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc span_in_rows {x y} {
  global row_spans row_base row_step dbu group_width
  set px1 [expr {round($x * $dbu)}]
  set px2 [expr {round(($x + $group_width) * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set row_y [expr {$row_base + (($py - $row_base) / $row_step) * $row_step}]
  if {![dict exists $row_spans $row_y]} {
    return 0
  }
  foreach span [dict get $row_spans $row_y] {
    lassign $span sx1 sx2
    if {$px1 >= $sx1 && $px2 < $sx2} {
      return 1
    }
  }
  return 0
}
proc span_clear {x y} {
  global blocked_boxes group_width
  set x2 [expr {$x + $group_width}]
  if {![span_in_rows $x $y]} {
    return 0
  }
  foreach box $blocked_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x2 > $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      return 0
    }
  }
  return 1
}
proc clear_place {x y} {
  global blocked_boxes group_width
  if {[span_clear $x $y]} {
    return [list $x $y]
  }
  # rings of growing size around the place, in steps of one micron, the nearest clear point
  # of the first ring that holds one
  set best {}
  for {set r 1} {$r <= 80 && $best eq ""} {incr r} {
    set best_distance 1e9
    for {set i [expr {-$r}]} {$i <= $r} {incr i} {
      foreach {dx dy} [list $i [expr {-$r}] $i $r [expr {-$r}] $i $r $i] {
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance < $best_distance && [span_clear $cx $cy]} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no clear place beside [format {%.1f %.1f} $x $y]"
  }
  return $best
}

set moved_places 0
foreach flop $flops {
  lassign [inst_center $flop] x y
  if {[nearest $places $x $y] > $spare_reach - $margin} {
    if {$places_in_rows} {
      set place [clear_place $x $y]
      if {$place ne [list $x $y]} {
        puts "spares: a place at [format {%.1f %.1f} $x $y] moves to [format {%.1f %.1f} {*}$place]"
        incr moved_places
      }
      lassign $place x y
    }
    lappend places [list $x $y]
  }
}

# a spare flop takes the ungated clock of the nearest flop, so that it is clocked every cycle
proc nearest_clock {flops x y} {
  set best 1e9
  set clock ""
  foreach flop $flops {
    lassign [inst_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set clock [clock_root [$flop findITerm CLK]]
    }
  }
  return $clock
}

# In the ring region flops of both clocks stand side by side, and legalization moves them, so
# once they are legal each spare flop takes the clock of the flop nearest its own place again.
# Synchronizer stages, which no change would touch, are left out.
proc reclock_spare_flops {} {
  set block [ord::get_db_block]
  set functional {}
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      lappend spares $inst
    } elseif {[is_scan_flop $inst] && ![is_synchronizer [$inst getName]]} {
      lappend functional $inst
    }
  }
  set moved 0
  foreach spare $spares {
    lassign [inst_center $spare] x y
    set clock [$block findNet [nearest_clock $functional $x $y]]
    set pin [$spare findITerm CLK]
    if {[$pin getNet] ne $clock} {
      $pin disconnect
      $pin connect $clock
      incr moved
    }
  }
  puts "spares: $moved of [llength $spares] spare flops took another clock after legalization"
}

# build the groups
set tie_cell [lindex $spare_cells end]
set group 0
foreach place $places {
  lassign $place x y
  set row_y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
  set cell_x $x
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  foreach {role name} $spare_cells {
    if {$role eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$role]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
          $iterm connect $tie_net
        }
      }
    }
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect [$block findNet [nearest_clock $flops $cell_x $y]]
      [$inst findITerm SE] connect [$block findNet scan_en]
    } else {
      set_dont_touch [$inst getName]
    }
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  # a level that sets spare_ties_kept holds repair off the tie net as well, so that every spare
  # input stays on its group's tie cell
  if {[info exists spare_ties_kept] && $spare_ties_kept} {
    set_dont_touch [get_nets [$tie_net getName]]
  }
  incr group
}
puts "spares: $group groups of [format %.2f $group_area] um2 for [format %.1f $cell_area] um2 of cells,\
  grid pitch [format %.1f $pitch] um"
if {$places_in_rows} {
  puts "spares: $moved_places groups moved beside a partition or blockage"
}
