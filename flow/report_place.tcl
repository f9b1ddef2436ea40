# PLACED TIMING
# Clocks are still ideal here, so skew and the tree's latency are not in these figures.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 3 >> $report
report_design_area >> $report
report_cell_usage >> $report
