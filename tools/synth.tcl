set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources {}
set defines {}
foreach word [lrange $argv 2 end] {
  if {[string match -D* $word]} {
    lappend defines -define [string range $word 2 end]
  } else {
    lappend sources $word
  }
}
file mkdir $out_dir
# a stepping with its own sources names its constraints and include folder
set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/$level.func.sdc"}]
set include_dir [expr {[info exists env(SYNTH_INCLUDE)] ? $env(SYNTH_INCLUDE) : "rtl/common"}]
set_thread_count 4
# a stepping with another memory names its view
set sram_view [expr {[info exists env(SYNTH_SRAM)] ? $env(SYNTH_SRAM) : "fakeram7_64x256"}]

# slow corner, regular and low threshold
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavor {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_view.lib

# the platform's barred cells, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the clock gate wrapper instantiates ICGx1 itself, and no gate is inferred
unset_dont_use ICGx1_ASAP7_75t_R

# wires as the router will see them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/$sram_view.lef
flow_source $platform/setRC.tcl

# the top takes its partitions as hardened blocks
set boxes {}
if {$level eq "tex_cache"} {
  set boxes {-blackbox tex_bank -blackbox tex_coalescer}
}
read_rtl -top $level -include $include_dir {*}$defines {*}$boxes {*}$sources

# registers stay as written, so that the sign-off check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# high effort builds the top's crossbar with far fewer cells than the default
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$level.v

# reports
report_results > $out_dir/$level.results.rpt
report_cell_usage -flat > $out_dir/$level.cells.rpt
report_checks -path_count 20 -digits 1 > $out_dir/$level.timing.rpt
report_estimate -path_count 4 > $out_dir/$level.estimate.rpt

# cell count summary, in the terms of the size limit
set total 0
set buffers 0
set ties 0
set flavors [dict create R 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $master]} {
    incr ties
  }
  dict incr flavors [lindex [split $master _] end]
}
set summary [open $out_dir/$level.count.rpt w]
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
dict for {flavor count} $flavors {
  puts $summary "cells_$flavor $count"
}
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
