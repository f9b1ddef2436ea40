set core_period 40.0
set functional_period 8.7
set fabric_period 40.0
set scan_state 1
source constraints/dg_top.common.sdc
