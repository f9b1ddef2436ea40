include = "signoff/dg_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/dg_top/synth/dg_top.v"
def = "build/dg_top/final.def"
gds = "build/dg_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_top.shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PARTITION
[[macro]]
name = "dg_diffuse"
lef = "build/dg_diffuse/views/dg_diffuse.lef"
gds = "build/dg_diffuse/final.gds"
lib = { slow = "build/dg_diffuse/views/dg_diffuse_slow.lib", typical = "build/dg_diffuse/views/dg_diffuse_typ.lib", fast = "build/dg_diffuse/views/dg_diffuse_fast.lib" }

# DECKS
# The extra rules run on one core and would take over an hour on this die.
[decks]
extra_rules = false

# FABRIC RESET
# hresetn is released in step with hclk, so it has the AHB inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.1, 8.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"
