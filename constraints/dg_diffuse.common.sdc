# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# SCAN MODE
# The flow leaves both pins free, so that shift paths get hold repair too.
if {[info exists scan_state]} {
  set_case_analysis $scan_state [get_ports test_mode]
  set_case_analysis $scan_state [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views are written without drivers, which would count the clock port's buffer into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# LINK BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The far pair's inputs come from registers in the strip, 1.3 mm away, and took up to 5.1 ns
# when the top was placed. Outputs end in registers beside the pins at every placement.
set link_inputs [get_ports {tin_data[*] tin_valid tout_ready}]
set_input_delay {*}$outside -max 5.5 $link_inputs
set_input_delay {*}$outside -min 0.1 $link_inputs

set link_outputs [get_ports {tout_data[*] tout_valid tin_ready}]
set_output_delay {*}$outside -max 3.0 $link_outputs
set_output_delay {*}$outside -min -0.1 $link_outputs

# CORE RESET
# rst_n is the chip reset, released through the partition's own synchronizer and bypassing
# it in test mode. Its paths are bounded by one core period from the port, not timed against
# a clock edge, and have no hold check. The zero delay only gives its paths a start. The shift
# mode keeps the functional bound of the 115 MHz grade.
if {![info exists functional_period]} {
  set functional_period $core_period
}
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# In shift the chains reach the top's scan ports, which have 8 ns outside the die, so the shift
# mode gives them more of its 40 ns period.
if {![info exists scan_budgets]} {
  set scan_budgets {3.0 3.0}
}
lassign $scan_budgets scan_input_max scan_output_max

# Each chain ends in a lockup latch of the top, whose tree clocks the latches of u_part0 and
# u_part1 up to 0.14 ns after those copies' mean arrival. The scan outputs therefore hold for
# 0.2 ns, twice the links' 0.1 ns.
if {![info exists scan_output_hold]} {
  set scan_output_hold -0.2
}
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_hold [get_ports {scan_out[*]}]
