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
# CLOCK PORT
# The tree builder puts the root buffer amid its sinks, and in the partition that left 0.46 mm of
# wire between the clock port and the root. The partition's timing view holds that wire's
# capacitance as the port's own, lumped, where the flat design sees it behind the wire's
# resistance, so the top's driver of the port was about 8 ps slower against the view than flat.
# A clock port's single buffer is therefore moved beside the port, where the port's net is a
# stub and its lumped capacitance is what the top's driver sees. The buffer's own output then
# drives the wire, inside the paths that every register of the level shares.
proc move_clock_roots {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL"} continue
      set iterms [[$bterm getNet] getITerms]
      if {[llength $iterms] != 1} continue
      set inst [[lindex $iterms 0] getInst]
      if {![[$inst getMaster] isCore] || [$inst getSourceType] ne "TIMING"} continue
      set pin [$bterm getBBox]
      set cell [$inst getBBox]
      set width [expr {[$cell xMax] - [$cell xMin]}]
      set height [expr {[$cell yMax] - [$cell yMin]}]
      set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      set distance [expr {(abs($x - [$cell xMin]) + abs($y - [$cell yMin])) / double([$block getDbUnitsPerMicron])}]
      if {$distance <= $reach} continue
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts "post_cts: [$inst getName] moved [format %.0f $distance] um to the clock port [$bterm getName]"
    }
  }
}
move_clock_roots 20
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
