design = "designs/dg_diffuse.json"

# The flow's closure stage extracts its routed database by naming it here (-D layout=...).
[vars]
layout = "final"

[files]
synth = "build/dg_diffuse/synth/dg_diffuse.v"
def = "build/dg_diffuse/$layout.def"
gds = "build/dg_diffuse/final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition is tested where it stands, in the top's testbench, which needs the top's memories too
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

# RESET
# rst_n is the chip reset, released by the partition's own two-stage synchronizer. Scan
# bypasses it in test mode, so the entry holds for the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released through u_reset_sync"

# PORT BUDGETS
# One set for all four placements: setup from the far pair, hold from the near pair.
[[timing.port]]
name = ["tin_*", "tout_ready"]
modes = ["func", "shift"]
input_ns = [0.1, 5.5]

[[timing.port]]
name = ["tout_data*", "tout_valid", "tin_ready"]
modes = ["func", "shift"]
output_ns = [-0.1, 3.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [-0.1, 3.0]

# In shift the chains reach the top's scan ports, which have 8 ns outside the die.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.1, 12.0]
output_ns = [-0.1, 14.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0
