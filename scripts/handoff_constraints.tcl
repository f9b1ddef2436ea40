# HAND-OFF CONSTRAINTS
# One mode of one level on its routed netlist and slow extraction. The session lists the port
# delay references that the SDC set, and the worst slacks, so that the hand-off copy of the SDC
# can be compared with the project's own.
foreach file $::env(HC_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(HC_NETLIST)
if {![link_design $::env(HC_TOP)]} {
  error "$::env(HC_TOP) does not link"
}
read_spef $::env(HC_SPEF)

set ::clock_tree_built 1
cd $::env(HC_ROOT)
read_sdc $::env(HC_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(HC_REPORT) w]

# PORT DELAY REFERENCES
# Each variable named in HC_REFERENCES holds a -clock and -reference_pin pair.
foreach reference $::env(HC_REFERENCES) {
  set value [set ::$reference]
  if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
    error "$reference holds no clock and reference pin: $value"
  }
  set reference_clock [get_name [lindex [get_clocks [lindex $value 1]] 0]]
  set reference_pin [get_full_name [lindex [get_pins [lindex $value 3]] 0]]
  puts $output [join [list reference $reference $reference_clock $reference_pin] \t]
}

# SLACK
foreach side {max min} {
  puts $output [join [list slack $side [format %.4f [worst_slack -$side]]] \t]
}
puts $output end
close $output
