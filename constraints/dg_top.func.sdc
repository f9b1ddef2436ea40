set core_period 8.7
set fabric_period 20.0
set scan_state 0
source constraints/dg_top.common.sdc
