set core_period 8.7
set fabric_period 20.0
set scan_state 0
source constraints/dg_top.common.sdc

# SCAN INPUTS
# scan_en is held low in this mode, so every scan flip-flop takes its functional input and no
# value at a scan_in port reaches a register. The ports are therefore not timed here. Sign-off's
# equivalence check proves the netlist equal to the RTL, in which they are unread, with scan_en
# low. Timed, a chain head 1.5 mm from its pin missed by 3 ns at the 8.0 ns pin budget.
set_false_path -from [get_ports {scan_in[*]}]
