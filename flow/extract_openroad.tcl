# parasitics of a saved DEF by OpenROAD's own extractor, which sign-off runs
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The extractor takes via resistance from the cut layers, which the technology LEF leaves at 0,
# so they get the platform's values for estimates (setRC.tcl, in kilohms).
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
