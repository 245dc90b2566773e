# views at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$sram.lef
}
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_256x256} {
  read_liberty $lib_dir/$sram.lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "parasitics $parasitics"

proc is_repeater {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# the clock network from each clock's port, through repeaters and clock gates
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    puts $report "virtual $name"
    continue
  }
  if {[llength $sources] != 1} {
    puts $report "error clock $name has [llength $sources] sources"
    continue
  }
  set port_name [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $report "error clock $name has no port net $port_name"
    continue
  }

  set pending [list [$bterm getNet]]
  set seen {}
  set repeaters 0
  set gates 0
  set widest 0
  set widest_net -
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master] && $pin eq "A"} {
        incr repeaters
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
        incr gates
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }
  puts $report "network $name port $port_name nets [dict size $seen] repeaters $repeaters gates $gates widest $widest net $widest_net"

  # Registers only: clock gates sit inside the tree, and macros and partitions are clocked
  # ahead of the registers on purpose. Both arrivals are written, so that the judge can take
  # the constraints' on-chip variation out by their mean.
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_gate $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts $report "untimed $name [get_full_name $pin]"
    } else {
      puts $report "register $name [get_full_name $pin] [format %.2f $early] [format %.2f $late]"
    }
  }
}
puts $report "end"
close $report
