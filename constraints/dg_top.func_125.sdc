set core_period 8.0
set fabric_period 20.0
set scan_state 0
source constraints/dg_top.common.sdc

# SCAN INPUTS
# Not timed in the functional mode, for the reason given in dg_top.func.sdc.
set_false_path -from [get_ports {scan_in[*]}]
