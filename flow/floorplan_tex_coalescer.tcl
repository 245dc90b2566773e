source [file dirname [info script]]/common.tcl

read_netlist

# core size from the netlist, at a fixed height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [design_areas {}] macro_area cell_area
set logic_area [expr {$cell_area * (1.0 + $spare_share + $growth_allowance)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$logic_area / ($target_utilization * $core_height)}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
# the outline is frozen, so the width from the netlist is only reported against it
if {[info exists frozen_core_sites]} {
  puts "floorplan: the netlist asks for [expr {int(ceil($core_width / $site_width))}] sites, the frozen core has $frozen_core_sites"
  set core_sites $frozen_core_sites
}
puts "floorplan: cells [format %.1f $cell_area] um2,\
  core [format %.2f [expr {$core_sites * $site_width}]] x [format %.2f $core_height] um"

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set_layers
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# grid and pins
source [file dirname [info script]]/pdn_partition.tcl

# requests west, issue buses east toward the banks, the rest south toward the crossbar
set request_pins [get_ports {req_*}]
set issue_pins [get_ports {issue_*}]
set south_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $request_pins $port] < 0 && [lsearch -exact $issue_pins $port] < 0} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $request_pins -region left:*
# A stepping whose banks stand elsewhere (C0) names each bank's span on the east edge
if {[info exists issue_pin_spans]} {
  foreach {bank span} $issue_pin_spans {
    set bank_pins {}
    foreach {bus width} {issue_valid 1 issue_addr 33 issue_mask 16 issue_quad 4 issue_credit 1} {
      for {set bit [expr {$bank * $width}]} {$bit < ($bank + 1) * $width} {incr bit} {
        lappend bank_pins [get_ports "$bus\[$bit\]"]
      }
    }
    set_io_pin_constraint -pin_names $bank_pins -region right:[join $span -]
  }
} else {
  set_io_pin_constraint -pin_names $issue_pins -region right:*
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
  -corner_avoidance $core_margin

source [file dirname [info script]]/scan_swap.tcl
connect_supplies
save_stage
