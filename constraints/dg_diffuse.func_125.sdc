set core_period 8.0
set scan_state 0
source constraints/dg_diffuse.common.sdc
