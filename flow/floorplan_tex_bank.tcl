source [file dirname [info script]]/common.tcl

read_netlist

# nets of the A1 change
# Repair may rebuild the inverter pair that drives the stall term and leave its name on the
# complement, which the A1 script would then read as the full flag itself, so these nets are
# kept as synthesis wrote them.
# a stepping whose RTL already holds the A1 change (B0) names no such nets
if {[info exists a1_nets]} {
  set_dont_touch [get_nets $a1_nets]
}

# core size from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [design_areas $sram_master] macro_area cell_area
set logic_area [expr {$cell_area * (1.0 + $spare_share + $growth_allowance)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {($macro_area + $logic_area) / ($target_utilization * $core_height)}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
# the outline is frozen, so the width from the netlist is only reported against it
if {[info exists frozen_core_sites]} {
  puts "floorplan: the netlist asks for [expr {int(ceil($core_width / $site_width))}] sites, the frozen core has $frozen_core_sites"
  set core_sites $frozen_core_sites
}
puts "floorplan: cells [format %.1f $cell_area] um2, srams [format %.1f $macro_area] um2,\
  core [format %.2f [expr {$core_sites * $site_width}]] x [format %.2f $core_height] um"

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set_layers

# sram columns
# both columns face the channel between them, which holds the fill register, the way select
# and the response register; the lower sram of each column is flipped so that the read data
# pins of all four gather around the middle
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# A stepping with one sram a bank (sram_placement single) stands it against the east edge,
# unflipped, so that its pins face the logic and its read data pins the south end of the west
# edge, where the response pins are.
if {[info exists sram_placement] && $sram_placement eq "single"} {
  if {[llength $srams] != 1} {
    error "floorplan: single sram placement, but the netlist has [llength $srams] srams"
  }
  set sram [lindex $srams 0]
  set east_x [snap_down [expr {$core_ux - $sram_width}] $core_lx $site_width]
  set location [macro_on_track $sram R0 $east_x $core_ly up]
  place_macro -macro_name [$sram getName] -location $location -orientation R0 -exact
  $sram setPlacementStatus FIRM
} else {
  set east_x [snap_down [expr {$core_ux - $sram_width}] $core_lx $site_width]
  set west_x [snap_down [expr {$east_x - $channel_width - $sram_width}] $core_lx $site_width]
  set slots [list \
    [list $west_x north MY] \
    [list $east_x north R0] \
    [list $west_x south R180] \
    [list $east_x south MX]]

  foreach sram $srams slot $slots {
    lassign $slot x row orient
    if {$row eq "north"} {
      set location [macro_on_track $sram $orient $x [expr {$core_uy - $sram_height}] down]
    } else {
      set location [macro_on_track $sram $orient $x $core_ly up]
    }
    place_macro -macro_name [$sram getName] -location $location -orientation $orient -exact
    $sram setPlacementStatus FIRM
  }
}

# keep-outs
# rows are cut by one margin on both sides, so the west column also keeps the pin-side
# margin on its back edge
cut_rows -endcap_master $tap_master -halo_width_x $sram_halo_pin_side -halo_width_y $sram_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# grid and pins
source [file dirname [info script]]/pdn_partition.tcl

set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set response_top [expr {$die_uy * $response_pin_span}]
set response_pins [get_ports {resp_valid resp_data* resp_mask* resp_quad*}]
set other_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $response_pins $port] < 0} {
    lappend other_pins $port
  }
}
# A stepping whose top was closed against a pin order keeps it from a pin file, since the
# pin placer follows the netlist and a changed netlist moves the pins.
if {[info exists pin_placement_file]} {
  source $pin_placement_file
} else {
  set_io_pin_constraint -pin_names $response_pins -region left:0-$response_top
  set_io_pin_constraint -pin_names $other_pins -region left:$response_top-$die_uy
  place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
    -corner_avoidance $core_margin
}

source [file dirname [info script]]/scan_swap.tcl
connect_supplies
save_stage
