# LIBRARIES
# Macro views come last, since the first Liberty sets the units.
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SYNTH_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off comparison with the RTL can pair every flip-flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {*}$::env(SYNTH_RESETS)

# SOURCES
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_slang -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)

# LAYOUT ESTIMATE
if {$::env(SYNTH_LAYOUT_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_LAYOUT_FIGURES)
}

# SYNTHESIS
synthesize -stages $::env(SYNTH_REPORTS)/stages
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
