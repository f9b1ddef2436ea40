source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(EXPORT_STEM)
load_design $stem.odb [file tail [lindex [find_sdc_file $stem.odb] 1]]
write_def $::env(RESULTS_DIR)/$stem.def

switch -glob $stem {
  3_* { source $::env(PROJECT_ROOT)/flow/report_place.tcl }
  4_* { source $::env(PROJECT_ROOT)/flow/report_clock.tcl }
}
