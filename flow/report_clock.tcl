# TIMING BEHIND THE TREE
# Setup at the slow corner and hold at both, with the tree's own delays, on extracted wires where
# the stage has them and on placement estimates before routing.
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stem}_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_clock_latency -digits 3 >> $report

# SRAM BRANCH
# Clock arrival at each SRAM against the mean over the registers, late (slow corner) and early
# (fast corner), derates included.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set flop_clocks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
set file [open $report a]
foreach property {arrival_max_rise arrival_min_rise} {
  set total 0.0
  set count 0
  foreach pin $flop_clocks {
    set arrival [get_property $pin $property]
    if {abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  puts $file [format "%s, mean of %d register clock pins: %.3f" $property $count $mean]
  foreach pin $sram_clocks {
    set arrival [get_property $pin $property]
    puts $file [format "%s, %s: %.3f, %.3f ahead" $property [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  }
}
close $file
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -scene slow -group_path_count 10 -format end -digits 3 >> $report
report_design_area >> $report
