set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
# a stepping with a layout of its own reads its own settings (STEP, flow/flow.mk)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
source [file dirname [info script]]/settings/$level$step.tcl

# the banks' memory, which a stepping's settings may name (C0)
if {![info exists sram_master]} {
  set sram_master fakeram7_64x256
}

# technology and cell views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/$sram_master.lef]

# every threshold flavor the netlist may use, at the slow corner alone up to placement and
# at each corner named in CORNERS from the clock tree on
source $platform/liberty_suppressions.tcl
set corner_process {slow SS typical TT fast FF}

proc read_libraries {process {corner ""}} {
  global lib_dir sram_master
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      # one fast library stands under two names, so only the first is read
      read_liberty {*}$scope [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  # the SRAM has a typical view only, which stands in at every corner
  read_liberty {*}$scope $lib_dir/$sram_master.lib
}

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries [dict get $corner_process $corner] $corner
  }
} else {
  set corners {}
  read_libraries SS
}

# the top's partitions by their timing views, one for each corner
proc read_block_views {} {
  global corners
  if {![info exists ::env(PARTITION_VIEWS)]} {
    return
  }
  foreach stem $::env(PARTITION_VIEWS) {
    foreach corner $corners {
      read_liberty -corner $corner ${stem}_$corner.lib
    }
  }
}

# cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

proc read_netlist {} {
  global tech_lef cell_lefs level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
  source_hooks
  read_constraints
}

# cell area with every flop counted at its scan twin, and the macros found by master
proc design_areas {macro_masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] in $macro_masters} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $macro_area [expr {$cell_area + [scan_swap_growth $block]}]]
}

proc read_stage {stage} {
  global level
  read_db $::env(BUILD_DIR)/$level/$stage/$level.odb
  source_hooks
}

# settings of the layout tool that OpenROAD has no command for, read at every stage
proc source_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
      uplevel #0 [list source $hook]
    }
  }
}

proc read_constraints {} {
  global platform dont_use_cells
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# routed parasitics
# A level that sets signoff_extraction has its routed layouts extracted from the saved DEF by
# OpenROAD's own extractor, which sign-off runs. The layout tool's extraction spreads a wire's
# coupling along its length, where OpenROAD's puts a straight segment's coupling on its far
# node, so long nets read faster in the flow than at sign-off.
proc signoff_extraction_on {} {
  return [expr {[info exists ::signoff_extraction] && $::signoff_extraction}]
}

proc extract_routed {def spef} {
  global platform tech_lef cell_lefs flow_dir
  if {[signoff_extraction_on]} {
    set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs $::env(FINAL_LEFS)]
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_TOOL) $flow_dir/extract_openroad.tcl >& [file rootname $spef]_extract.log
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick as they are read. Read before the parasitics, they pick it by arrivals
# without wires, so a level that sets signoff_extraction reads them once more.
proc read_routed_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {[signoff_extraction_on]} {
    read_constraints
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# global-route capacity by layer, and in regions where a stepping's settings close some layers
# (route_region_adjustments: {box} {layers} share, with the box in terms of the placed instances)
proc apply_route_adjustments {} {
  global route_adjustments route_region_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![info exists route_region_adjustments]} {
    return
  }
  foreach {box layers adjustment} $route_region_adjustments {
    set region [uplevel #0 [list subst $box]]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    puts "route: capacity of $layers cut by $adjustment in [lmap value $region {format %.2f $value}]"
  }
}

proc save_stage {} {
  global level stage_dir
  file mkdir $stage_dir
  write_db $stage_dir/$level.odb
  write_def $stage_dir/$level.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# scan twins
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_synchronizer {inst_name} {
  return [regexp {(^|\.)stage[12]_q(\$|\\?\[)} $inst_name]
}

proc scan_swap_growth {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [is_synchronizer [$inst getName]]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    set growth [expr {$growth + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $growth
}

# macro placement on tracks
# the origin moves from the wanted place, in the given direction, to the first point where
# the first pin of each pin layer lies on a track of that layer
proc macro_on_track {inst orient x y direction} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && ![dict exists $pins [$layer getName]]} {
          dict set pins [$layer getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  set origin_x [expr {round($x * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  set step [expr {$direction eq "down" ? -1 : 1}]
  foreach axis {x y} {
    set checks {}
    dict for {name point} $pins {
      set layer [$tech findLayer $name]
      set grid [$block findTrackGrid $layer]
      lassign $point pin_x pin_y
      if {$axis eq "y" && [$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] track_origin count pitch
        set offset [expr {$orient in {MX R180} ? $height - $pin_y : $pin_y}]
      } elseif {$axis eq "x" && [$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] track_origin count pitch
        set offset [expr {$orient in {MY R180} ? $width - $pin_x : $pin_x}]
      } else {
        continue
      }
      lappend checks [list $offset $track_origin $pitch]
    }
    set value [set origin_$axis]
    for {set tries 0} {$tries < 4000} {incr tries} {
      set aligned 1
      foreach check $checks {
        lassign $check offset track_origin pitch
        if {(($value + $offset - $track_origin) % $pitch) != 0} {
          set aligned 0
        }
      }
      if {$aligned} {
        break
      }
      incr value $step
    }
    if {!$aligned} {
      error "no on-track place for [$inst getName] near $x $y"
    }
    set origin_$axis $value
  }
  return [list [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]]
}

# clock root of a register pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# boxes of the floorplan, in um, from placed instances
proc box_x1 {name} { return [lindex [inst_box $name] 0] }
proc box_y1 {name} { return [lindex [inst_box $name] 1] }
proc box_x2 {name} { return [lindex [inst_box $name] 2] }
proc box_y2 {name} { return [lindex [inst_box $name] 3] }

proc die_x2 {} { return [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc die_y2 {} { return [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for a floorplan box"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
