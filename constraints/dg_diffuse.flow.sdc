set core_period 8.7
source constraints/dg_diffuse.common.sdc

# TEST MODE
# test_mode is held low, because it only opens the reset bypass, which the shift mode times at
# its own period. scan_en stays free, so that shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]
