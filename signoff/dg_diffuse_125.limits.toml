kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# The 125 MHz grade: the core clock at 8.0 ns in the functional mode. Every other
# limit, and each neighbour's budget in ns, is as in the 115 MHz grade.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# OUTLINE AT RTL FREEZE
# 1,358.4 x 801.36 um at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 1088400
max = 1088700
