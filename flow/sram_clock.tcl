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
