set core_period 40.0
set scan_state 1
source constraints/dg_diffuse.common.sdc
