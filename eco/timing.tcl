source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS
# The flow's own extraction was 0.23 ns optimistic on the top's worst path in release 1.3, so
# the change is judged on the sign-off extraction of each corner.
set extraction $::env(ECO_EXTRACTION)
read_spef -corner slow $extraction/slow_1p08V_125C.spef
read_spef -corner fast $extraction/fast_1p32V_m40C.spef

set report [open $::env(ECO_TIMING_REPORT) w]
set missed 0
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end > $::env(ECO_TIMING_REPORT).$corner.setup
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end > $::env(ECO_TIMING_REPORT).$corner.hold
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $report [format "%s setup %.4f hold %.4f" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set missed 1
  }
}
close $report

# A miss here is repaired by a round of the edit and route steps with repair_timing; none
# is built in until a change needs it.
if {$missed} {
  error "the changed top misses timing on the sign-off extraction: see $::env(ECO_TIMING_REPORT)"
}
