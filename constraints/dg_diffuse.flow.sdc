set core_period 8.7
source constraints/dg_diffuse.common.sdc
