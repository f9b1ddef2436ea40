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
# A variable that holds a -clock and -reference_pin pair is a budget's reference.
foreach name [lsort [info globals]] {
  if {![array exists ::$name] && [llength [set ::$name]] == 4 && [lindex [set ::$name] 0] eq "-clock"
      && [lindex [set ::$name] 2] eq "-reference_pin"} {
    set clock [get_name [lindex [get_clocks [lindex [set ::$name] 1]] 0]]
    set pin [get_full_name [lindex [set ::$name] 3]]
    puts $output [join [list reference $name $clock $pin] \t]
  }
}

# SLACK
foreach side {max min} {
  puts $output [join [list slack $side [format %.4f [worst_slack -$side]]] \t]
}
puts $output end
close $output
