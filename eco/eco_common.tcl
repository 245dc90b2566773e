source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/reports.tcl

set eco_gate_limit 30

proc eco_error {message} {
  global level
  error "a1 eco $level: $message"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_error "no cell drives [$net getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|CKINV|BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm clk] ne "NULL"}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# spares
# A spare is free while every logic input sits on its group's tie net and its output reaches no
# logic; a spare flop's output may feed the next scan input, since A0 stitches it into a chain.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}
        && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
          return 0
        }
      }
    }
  }
  return 1
}

proc free_spares {role_pattern} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_\[0-9\]+_($role_pattern)\$" [$inst getName]] && [spare_is_free $inst]} {
      lappend free $inst
    }
  }
  return $free
}

# the nearest free spare of a role that the change has not taken yet
proc take_spare {role_pattern point} {
  global used_spares
  set best ""
  set best_distance 1e9
  foreach inst [free_spares $role_pattern] {
    if {$inst in $used_spares} {
      continue
    }
    set d [distance [inst_center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    eco_error "no free spare matching $role_pattern"
  }
  lappend used_spares $best
  $best setDoNotTouch 0
  return $best
}
set used_spares {}

# rewiring
# Every net whose pins change is recorded, so that its wires alone are torn up and routed again.
# The flow marks port nets dont_touch, and the mark is lifted only while a pin is moved.
proc reconnect {iterm net} {
  global changed_nets reconnected
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set changed_nets [$net getName] 1
  incr reconnected
}
set changed_nets [dict create]
set reconnected 0

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# placement snapshot, fill and taps included
proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# a renamed cell is followed under its new name
proc check_placement_kept {before {renamed {}}} {
  set after [placement]
  if {[dict size $after] != [dict size $before]} {
    eco_error "cell count changed from [dict size $before] to [dict size $after]"
  }
  dict for {name cell} $before {
    if {[dict exists $renamed $name]} {
      set name [dict get $renamed $name]
    }
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
      eco_error "$name changed"
    }
  }
}

# metal-only route of the changed nets
# Only the changed nets lose their wires. The detailed router keeps every other wire as it finds
# it and routes the new guides, with the cells where they stand.
proc route_changed_nets {} {
  global changed_nets stage_dir
  set block [ord::get_db_block]
  set torn 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr torn
    }
  }
  global_route -end_incremental
  puts "a1 eco: $torn wires torn up of [dict size $changed_nets] changed nets"

  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $stage_dir/drc.rpt
  set violations [count_violations $stage_dir/drc.rpt]
  if {$violations > 0} {
    eco_error "$violations router violations after the change ($stage_dir/drc.rpt)"
  }
  return [dict size $changed_nets]
}

# extracted timing at every corner, and the database, netlist, abstract and parasitics
proc write_outputs {} {
  global level stage_dir tap_master corners platform
  set block [ord::get_db_block]
  file mkdir $stage_dir
  write_db $stage_dir/$level.odb
  write_def $stage_dir/$level.def
  set physical_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master getName] eq $tap_master || [$master getType] eq "CORE_SPACER")
        && [$master getName] ni $physical_masters} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells $physical_masters $stage_dir/$level.v
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/$level.spef
  foreach corner $corners {
    read_spef -corner $corner $stage_dir/$level.spef
  }
}

proc report_spares {file pop_center near_cells} {
  global used_spares reconnected eco_gate_limit
  set report [open $file a]
  foreach inst $used_spares {
    set center [inst_center $inst]
    set closest 1e9
    foreach cell $near_cells {
      set closest [expr {min($closest, [distance $center [inst_center $cell]])}]
    }
    puts $report [format "spare %s (%s) at %.2f %.2f: %.2f um from the loads' centre, %.2f um from the nearest" \
      [$inst getName] [[$inst getMaster] getName] {*}$center [distance $center $pop_center] $closest]
  }
  puts $report "gates used: [llength $used_spares] of $eco_gate_limit; pins reconnected: $reconnected"
  close $report
  if {[llength $used_spares] > $eco_gate_limit} {
    eco_error "[llength $used_spares] gates, more than $eco_gate_limit"
  }
}
