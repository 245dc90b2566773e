# timing at each corner, into the stage's summary
proc report_stage {title} {
  global stage_dir corners
  set line "$title:"
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    append line " $corner setup [format %.1f $setup] tns [format %.1f $tns] hold [format %.1f $hold];"
  }
  puts $line
  set report [open $stage_dir/timing.txt a]
  puts $report "[string trimright $line {;}] (ps)"
  close $report
}

# latency at the registers, midway between early and late, from the timer's arrivals
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc register_arrivals {clock corner} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc insertion_delay {clock corner} {
  set times [register_arrivals $clock $corner]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# insertion delay is the mean latency at the registers, skew the spread of their latencies;
# srams and partition clock pins are listed against that mean
proc report_clocks {title} {
  global stage_dir corners
  set report [open $stage_dir/timing.txt a]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [register_clock_pins $name]
    if {[llength $pins] == 0} {
      continue
    }
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(clk|core_clk|ring_clk)$} [[$iterm getMTerm] getName]]} {
            lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          }
        }
      }
    }
    foreach corner $corners {
      set times [register_arrivals $name $corner]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set line "$title: $name $corner insertion delay [format %.1f $mean] ps, registers [format %.1f $least] to\
        [format %.1f $most] ps, skew [format %.1f [expr {$most - $least}]] ps over [llength $times] registers"
      puts $line
      puts $report $line
      foreach pin $macro_pins {
        set time [clock_arrival $pin $corner $name]
        if {$time ne ""} {
          puts $report "$title: $name $corner [get_full_name $pin] at [format %+.1f [expr {$time - $mean}]] ps from the mean"
        }
      }
    }
  }
  close $report
  report_clock_latency > $stage_dir/latency.txt
  report_clock_skew >> $stage_dir/latency.txt
  report_clock_skew -hold >> $stage_dir/latency.txt
}

# every spare flop must hang on an ungated leaf, so that it is clocked in every cycle
proc check_spare_clocks {} {
  set block [ord::get_db_block]
  set gated {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    incr count
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        lappend gated [$inst getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $gated]} {
    error "spare flops behind a clock gate: $gated"
  }
  puts "spares: $count spare flops, every one on an ungated leaf"
}

# cells, threshold mix and area, as counted at placement
proc report_figures {} {
  global stage_dir tap_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_master || [$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set line "cells $cells, slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]] %), cell area [format %.1f $area] um2"
  puts $line
  set report [open $stage_dir/timing.txt a]
  puts $report $line
  close $report
}

# markers in a router check report
proc count_violations {file} {
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# the markers of a router check report, each as the nets and the cells or blocks that it
# names, its layer and its box in um
proc violation_markers {file} {
  set markers {}
  set names {}
  set instances {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      set names {}
      set instances {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
      foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
        lappend instances $name
      }
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
                 match x1 y1 x2 y2 layer]} {
      lappend markers [list $names $instances $layer $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  if {[llength $markers] != [count_violations $file]} {
    error "violation_markers: [count_violations $file] markers in $file, [llength $markers] read"
  }
  return $markers
}

# tracks over capacity in a global route congestion report
proc overflow_tracks {file} {
  set tracks 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr tracks $over
    }
  }
  close $channel
  return $tracks
}
