# PARTITION VIEWS
# One corner is loaded in each session, since with several the fast view takes the slow
# clock-to-output. The constraints leave out the port drivers, which write_timing_model would
# count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb

# Behind the tree the port budgets count from the registers' mean clock arrival.
set placed [string match 3_* $::env(VIEWS_SOURCE)]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
}

set corner [lindex $::env(CORNERS) 0]
set views $::env(WORK_HOME)/views
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

  # HAND-OFF NETLIST
  # The extraction names the antenna diodes, which the flow's final netlist leaves out with the
  # other physical cells. This copy keeps them, so that it matches the hand-off SPEF.
  set removed [lsearch -all -inline -not -glob [find_physical_only_masters] sg13g2_antenna*]
  write_verilog -remove_cells $removed $views/$::env(DESIGN_NAME).v
}
