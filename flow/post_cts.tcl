# BUDGETS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before timing repair. SDC_FILE is unset in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# PORT NETS
# Timing repair may rebuild a cone of logic onto a port's own net and leave the port without
# the buffer that sign-off asks for, as it did to ahb_hsize[0] at the top. Where the level asks
# for it, the nets between the ports and their buffers are left alone.
if {[info exists ::env(KEEP_PORT_NETS)] && $::env(KEEP_PORT_NETS)} {
  set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
  set_dont_touch $port_nets
  puts "post_cts: [llength $port_nets] port nets kept from repair"
}
repair_timing_helper
detailed_placement
