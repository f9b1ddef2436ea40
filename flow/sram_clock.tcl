# SRAM CLOCK BRANCH
# The SRAM clock pins get a negative latency, which the tree builder turns into a branch that
# arrives that much ahead of the flip-flops and then removes. The macros' input hold (up to
# 1.05 ns at the slow corner) is far longer than a flip-flop's clock-to-output.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {[llength $sram_clocks] == 0} {
  utl::error FLW 930 "No SRAM clock pins found for the early branch."
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks
utl::info FLW 931 "[llength $sram_clocks] SRAM clock pins are built $::env(SRAM_CLOCK_LEAD) ns early."

# PARTITION CLOCK PINS
# The tree builder balances a partition pin against the latest register in the partition's slow
# view, on the flow's own extraction, while the port budgets and flat timing count from the mean
# register at sign-off's extraction. The lag makes up the difference that flat timing measured.
if {[info exists ::env(PARTITION_CLOCK_LAG)]} {
  set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == dg_diffuse"] -filter "name == clk"]
  if {[llength $partition_clocks] != 4} {
    utl::error FLW 932 "Expected four partition clock pins, found [llength $partition_clocks]."
  }
  set_clock_latency $::env(PARTITION_CLOCK_LAG) $partition_clocks
  utl::info FLW 933 "[llength $partition_clocks] partition clock pins are built $::env(PARTITION_CLOCK_LAG) ns late."
}
