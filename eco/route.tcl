source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTING
# The router keeps the wires that the edit left and routes the nets that lost theirs.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again, so each repair is routed once more.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_2_antennas.log
if {![design_is_routed]} {
  error "the change left unrouted nets"
}
write_db $::env(RESULTS_DIR)/eco_2_route.odb

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The change adds no port or clock, so the constraints are release 1.3's.
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
