set core_period 8.7
set fabric_period 20.0

# The flow times the free scan enable and the chains at the functional periods, where sign-off
# gives them the shift period, so their ports get 2 ns instead of 8 ns and the rest of the
# period to cross the die.
set test_pin_delay 2.0
source constraints/dg_top.common.sdc
