set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_256x256} {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# cells and macros, with the signal wires of a routed layout, at most 1600 pixels a side
set routes [expr {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)}]
set pixels 1600
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set side [expr {max([$die dx], [$die dy]) / double($dbu)}]
save_image -resolution [expr {$side / double($pixels)}] \
  -display_option [list Nets/Signal [expr {$routes ? "true" : "false"}]] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
