set core_period 40.0
set functional_period 8.7
set scan_state 1
set scan_budgets {12.0 14.0}
source constraints/dg_diffuse.common.sdc
