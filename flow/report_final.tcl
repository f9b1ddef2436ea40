source $::env(SCRIPTS_DIR)/load.tcl
set stem 6_final
load_design $stem.odb $stem.sdc
source $::env(PROJECT_ROOT)/flow/report_clock.tcl
