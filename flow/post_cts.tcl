# BUDGETS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before timing repair. SDC_FILE is unset in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
