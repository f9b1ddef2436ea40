# One layout serves both grades, so the flow closes at the 125 MHz grade's period.
set core_period 8.0

# The flow's hold margin of 0.1 ns on top of this bound gives the scan outputs the 0.2 ns that
# sign-off asks.
set scan_output_hold -0.1
source constraints/dg_diffuse.common.sdc

# TEST MODE
# test_mode is held low, because it only opens the reset bypass, which the shift mode times at
# its own period. scan_en stays free, so that shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]
