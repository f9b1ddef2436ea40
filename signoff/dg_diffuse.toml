include = "signoff/dg_diffuse.limits.toml"
design = "designs/dg_diffuse.json"

[files]
synth = "build/dg_diffuse/synth/dg_diffuse.v"
def = "build/dg_diffuse/final.def"
gds = "build/dg_diffuse/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dg_diffuse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_diffuse.shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"
