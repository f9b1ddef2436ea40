set core_period 8.7
set scan_state 0
source constraints/dg_diffuse.common.sdc

# Link inputs cut to 3.5 ns, under the far pair's arrival, so that flat timing must fail.
set_input_delay {*}[at_mean_arrival clk] -max 3.5 [get_ports {tin_data[*] tin_valid tout_ready}]
