source [file dirname [info script]]/../flow/common.tcl

# routed level at the typical corner
read_block_views
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# activity and power of each window
# The windows are in the dump's own time steps. The dump holds nets alone, one scope deep, so
# -nets hands each net's activity to the pins on it.
set report_dir $::env(POWER_REPORTS)
file mkdir $report_dir
foreach {phase begin end} $::env(POWER_WINDOWS) {
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
  report_power -digits 6 -format json > $report_dir/$phase.json
  report_power -digits 4 > $report_dir/$phase.rpt
  report_activity_annotation > $report_dir/$phase.annotation
}
