# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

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

# CLOCK CROSSINGS
# The register port crosses by a four-phase handshake over two-flop synchronizers, with address
# and data held stable until the far side has taken them, and the interrupt and the resets cross
# through synchronizers alone. Every path between the clocks is therefore bounded by one core
# period instead of being timed against a clock edge, and has no hold check. The shift mode
# keeps the functional bound of the 115 MHz grade.
if {![info exists functional_period]} {
  set functional_period $core_period
}
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE RESET
# rst_n is asserted at any time and released through a synchronizer in each domain, and in test
# mode it bypasses them. Its paths are bounded by one core period from the port, not timed
# against a clock edge, and have no hold check. The zero delay only gives its paths a start.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# WEST: VIDEO
set_input_delay {*}$core -max 3.5 [get_ports vid_*]
set_input_delay {*}$core -min 0.1 [get_ports vid_*]

# NORTH: AXI4 MASTER
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 4.3 $axi_inputs
set_input_delay {*}$core -min 0.1 $axi_inputs
set_output_delay {*}$core -max 4.3 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# NORTH TO SOUTH: PASS-THROUGH
set_input_delay {*}$core -max 4.8 [get_ports pass_in*]
set_input_delay {*}$core -min 0.1 [get_ports pass_in*]
set_output_delay {*}$core -max 3.9 [get_ports pass_out*]
set_output_delay {*}$core -min 0.0 [get_ports pass_out*]

# SOUTH: AHB-LITE AND INTERRUPT
# hresetn is released in step with hclk, so it is timed like the bus.
set ahb_inputs [concat [get_ports ahb_* -filter "direction == input"] [get_ports hresetn]]
set ahb_outputs [concat [get_ports ahb_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.1 $ahb_inputs
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# FABRIC RESET INTO THE CORE
# hresetn also reaches the core through a synchronizer. Its bound is one core period from the
# port, on top of the 8 ns that it spends outside, in place of the crossing's plain core period.
set_max_delay [expr {8.0 + $functional_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# SOUTH: SCAN
# Each chain's ports are timed against the clock of its flops, and the last chain is on hclk.
# The scan outputs are gated by scan_en and stay low in functional mode.
if {![info exists test_pin_delay]} {
  set test_pin_delay 8.0
}
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $test_pin_delay $test_inputs
set_input_delay {*}$core -min 0.1 $test_inputs
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $chains - 1 ? $fabric : $core}]
  set_input_delay {*}$clock -max $test_pin_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0.1 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $test_pin_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
