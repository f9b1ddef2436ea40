kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
# The 125 MHz grade: the core clock at 8.0 ns in the functional mode. Every other
# limit, and each neighbour's budget in ns, is as in the 115 MHz grade.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# WEST: VIDEO FROM THE SCALER
[[timing.port]]
name = ["vid_*"]
modes = ["func", "shift"]
input_ns = [0.1, 3.5]

# NORTH: AXI4 FRAME-BUFFER MASTER
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.1, 4.3]
output_ns = [0.0, 4.3]

# NORTH TO SOUTH: DISPLAY READ-RETURN PASS-THROUGH
[[timing.port]]
name = ["pass_in*"]
modes = ["func", "shift"]
input_ns = [0.1, 4.8]

[[timing.port]]
name = ["pass_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.9]

# SOUTH: AHB-LITE, INTERRUPT AND SCAN
[[timing.port]]
name = ["ahb_*", "irq", "scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_tile_cycles"
max = 4000

# OUTLINE AT RTL FREEZE
# 3,115.2 x 2,396.52 um, from 52% partition utilization and the floorplan at the RTL freeze
[[goal]]
figure = "die_area_um2"
min = 7465000
max = 7466000
