# One layout serves both grades, so the flow closes at the 125 MHz grade's period.
set core_period 8.0
set fabric_period 20.0

# The flow times the free scan enable and the chains at the functional periods, where sign-off
# gives them the shift period, so their ports get 2 ns instead of 8 ns and the rest of the
# period to cross the die.
set test_pin_delay 2.0
source constraints/dg_top.common.sdc

# TEST MODE
# test_mode is held low, because it only opens the reset bypasses, which the shift mode times
# at its own period. Left free, it made false recovery paths from the pin to every flop.
set_case_analysis 0 [get_ports test_mode]

# SCAN OUTPUTS
# scan_en only holds the scan outputs low in function and is constant in both sign-off modes,
# so its paths to them are cut. Left in, they crossed the die on the scan enable tree.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# SHIFT PATHS
# The scan enable and the scan outputs change only at the shift period, which sign-off gives
# 40 ns, so the flow gives their setup two core periods and keeps their hold at the first edge.
# At one core period, a partition chain's port, half a cycle behind its lockup latch, swung
# between +0.3 and -2.6 ns from one placement to the next.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
set_multicycle_path 2 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[*]}]
