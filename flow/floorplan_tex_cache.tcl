source [file dirname [info script]]/common.tcl

foreach lef $::env(BLOCK_LEFS) {
  lappend cell_lefs $lef
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_netlist

# partitions by master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {tex_bank tex_coalescer}} {
    dict set partitions [$inst getName] $inst
  }
}
set bank_master [[dict get $partitions u_bank0] getMaster]
set coalescer_master [[dict get $partitions u_coalescer] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set coalescer_width [expr {[$coalescer_master getWidth] / double($dbu)}]
set coalescer_height [expr {[$coalescer_master getHeight] / double($dbu)}]

# floorplan table
set column_east [expr {$coalescer_inset + $coalescer_width}]
set bank_x [expr {$column_east + $west_channel + $west_region}]
set bank2_y $south_strip
set bank1_y [expr {$bank2_y + $bank_height + $lower_bank_channel}]
set bank0_y [expr {$bank1_y + $bank_height + $upper_bank_channel}]
set junction_x [expr {$bank_x + $bank_width}]
set bank3_x [expr {$junction_x + $junction_width}]
set ring_x [expr {$bank3_x + $bank_width}]
set coalescer_y [expr {$texel_span + $coalescer_gap}]
# A stepping without the response opening (C0) sizes the crossbar region below the coalescer
# by its area, so that its cell density stays that of the stepping it derives from, and the
# west column (crossbar region, coalescer and L2 region) bounds the side as well.
set west_column 0.0
if {[info exists crossbar_area]} {
  set coalescer_y [expr {max($coalescer_y, ceil($crossbar_area / $bank_x / $row_height) * $row_height)}]
  set west_column [expr {$coalescer_y + $coalescer_height + $least_l2_region}]
  puts "floorplan: crossbar region [format %.2f $bank_x] x [format %.2f $coalescer_y] um,\
    west column [format %.1f $west_column] um"
}

# smallest square box for this table
set least_side [expr {max(2.0 * ($bank_x + $bank_width + $east_channel), \
  $ring_x + $least_ring_region, \
  $bank0_y + $bank_height + $least_l2_region, \
  ($bank_height + 6.0) / 0.3, \
  $west_column)}]
puts "floorplan: banks [format %.2f $bank_width] x [format %.2f $bank_height] um,\
  coalescer [format %.2f $coalescer_width] x [format %.2f $coalescer_height] um,\
  least side [format %.1f $least_side] um, side $die_side um"
if {$die_side < $least_side} {
  error "the outline of side $die_side um cannot hold the floorplan table, which needs $least_side um"
}
if {[info exists least_response_opening] && $coalescer_y + $coalescer_height + $least_response_opening > $bank0_y + $bank_height} {
  error "the coalescer reaches the response pins of u_bank0"
}

# L outline, notch at the north-east
set side $die_side
set notch_x [expr {$side / 2.0}]
set notch_y [expr {0.3 * $side}]
set m $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $side 0 $side $notch_y $notch_x $notch_y $notch_x $side 0 $side] \
  -core_area [list $m $m [expr {$side - $m}] $m [expr {$side - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$side - $m}] $m [expr {$side - $m}]]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_layers

# the notch is closed on every layer and to placement
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]
  }
}
create_blockage -region [list $notch_x $notch_y $side $side]

# rows under the notch
# The grid's stripes keep their spacing from the notch's obstruction and end at the last via
# below it, so the top rail of a row that reaches the notch edge would meet no stripe. Such a
# row keeps only its part west of the notch.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round(($notch_y - $notch_rail_clearance) * $dbu)} {
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {(round($notch_x * $dbu) - [$box xMin]) / [$row getSpacing]}]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# partitions
# the banks stack from the south strip up, each channel taken from the bank below it as
# placed on its tracks, so that no channel grows past the table
proc place_partition {inst x y orient direction} {
  set location [macro_on_track $inst $orient $x $y $direction]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [expr {[$box yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set bank2_top [place_partition [dict get $partitions u_bank2] $bank_x $bank2_y R0 up]
set bank1_top [place_partition [dict get $partitions u_bank1] $bank_x [expr {$bank2_top + $lower_bank_channel}] R0 down]
# u_bank0 is mirrored so that its response pins face the opening above the coalescer, unless
# a stepping names its orientation
set bank0_orient [expr {[info exists bank0_orientation] ? $bank0_orientation : "MX"}]
set bank0_top [place_partition [dict get $partitions u_bank0] $bank_x [expr {$bank1_top + $upper_bank_channel}] $bank0_orient down]
place_partition [dict get $partitions u_bank3] $bank3_x 0 R0 up
place_partition [dict get $partitions u_coalescer] $coalescer_inset $coalescer_y R0 up

# the channels between the stacked banks carry buses only
# Cells placed there (buffers cut from buses that pass over the banks, and logic drawn to the
# banks' pins) took the tracks that the buses need at the channels' west mouths.
set bus_channels {}
foreach {lower upper} {u_bank2 u_bank1 u_bank1 u_bank0} {
  set low [[dict get $partitions $lower] getBBox]
  set high [[dict get $partitions $upper] getBBox]
  set channel [list [$low xMin] [$low yMax] [expr {[$low xMax] + round($block_halo * $dbu)}] [$high yMin]]
  lappend bus_channels $channel
  create_blockage -region [lmap value $channel {expr {$value / double($dbu)}}]
}

# the mouth of the west region above the crossbar region carries the buses from the north
create_blockage -region [list $column_east [expr {$coalescer_y - $block_halo}] $bank_x [expr {$coalescer_y + $bus_mouth_height}]]
lappend bus_channels [list [expr {round($column_east * $dbu)}] [expr {round(($coalescer_y - $block_halo) * $dbu)}] \
  [expr {round($bank_x * $dbu)}] [expr {round(($coalescer_y + $bus_mouth_height) * $dbu)}]]

# row pieces under 14 um beside a partition would get no tap
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo -row_min_width 14

# taps of the rows that cross a bus channel, where no cell can stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $bus_channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# the port strip west of u_coalescer
# The request ports meet u_coalescer's pins, and each gets a buffer of its own at the edge.
# The tap cutter drops this strip for its width, so its rows are made here, each with a tap
# at both ends.
set tap [[ord::get_db] findMaster $tap_master]
set coalescer_box [[dict get $partitions u_coalescer] getBBox]
set strip_east [expr {[$coalescer_box xMin] - round($block_halo * $dbu)}]
set strip_sites [expr {$strip_east / round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set strip_rows 0
dict for {y orient} $row_orients {
  if {$y < [$coalescer_box yMin] - round($block_halo * $dbu) || $y + $row_step > [$coalescer_box yMax] + round($block_halo * $dbu)} {
    continue
  }
  odb::dbRow_create $block PORT_STRIP_$strip_rows [[lindex [$block getRows] 0] getSite] 0 $y $orient HORIZONTAL \
    $strip_sites [expr {round($site_width * $dbu)}]
  foreach {strip_end x} [list west 0 east [expr {($strip_sites - 2) * round($site_width * $dbu)}]] {
    set inst [odb::dbInst_create $block $tap PORT_STRIP_TAP_${strip_rows}_$strip_end]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  incr strip_rows
}
puts "floorplan: $strip_rows rows in the port strip, [expr {$strip_sites * $site_width}] um wide"

# only the port cells may stand in the strip, which the flow fills as it buffers the ports
set strip_region [odb::dbRegion_create $block port_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region 0 [expr {[$coalescer_box yMin] - round($block_halo * $dbu)}] \
  $strip_east [expr {[$coalescer_box yMax] + round($block_halo * $dbu)}]
odb::dbGroup_create $strip_region port_strip

# top regions
# The regions record the floorplan table's top areas and hold no cells: repair buffers join
# the region of the cell that they are cut from, which pinned long buses to one end.
proc add_region {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set coalescer_box [[dict get $partitions u_coalescer] getBBox]
set bank1_box [[dict get $partitions u_bank1] getBBox]
add_region west [list [expr {[$coalescer_box xMax] / double($dbu)}] [expr {[$coalescer_box yMin] / double($dbu)}] \
  [expr {[$bank1_box xMin] / double($dbu)}] [expr {[$coalescer_box yMax] / double($dbu)}]]
add_region junction [list $junction_x 0 $bank3_x $notch_y]
add_region ring [list $ring_x 0 $side $notch_y]
add_region l2 [list 0 $bank0_top $notch_x $side]

# grid and pins
source [file dirname [info script]]/pdn_top.tcl

set west_pins {}
foreach pattern {req_* texel_*} {
  lappend west_pins {*}[get_ports $pattern]
}
# l2_req_valid is gated by the raw core_rst_n with 450 ps for the die's height, so both pins
# stand in the west column's span, on the north and the south edge
set reset_pin [get_ports core_rst_n]
set l2_valid_pin [get_ports l2_req_valid]
set l2_pins {}
foreach port [get_ports l2_*] {
  if {$port ne $l2_valid_pin} {
    lappend l2_pins $port
  }
}
set ring_pins [get_ports ring_*]
set south_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact [concat $west_pins $l2_pins $l2_valid_pin $reset_pin $ring_pins] $port] < 0} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names [get_ports texel_*] -region left:0-$texel_span
set_io_pin_constraint -pin_names [get_ports req_*] -region \
  left:$coalescer_y-[expr {$coalescer_y + $coalescer_height}]
set_io_pin_constraint -pin_names $l2_pins -region top:0-$notch_x
set_io_pin_constraint -pin_names $l2_valid_pin -region top:$column_east-$bank_x
set_io_pin_constraint -pin_names $reset_pin -region bottom:$column_east-$bank_x
set_io_pin_constraint -pin_names $ring_pins -region bottom:$ring_x-$side
set_io_pin_constraint -pin_names $south_pins -region bottom:$column_east-$ring_x
place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
  -corner_avoidance $core_margin

source [file dirname [info script]]/scan_swap.tcl
connect_supplies
save_stage
