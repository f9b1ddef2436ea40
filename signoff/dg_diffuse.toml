include = ["signoff/dg_diffuse.limits.toml", "signoff/dg_diffuse.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dg_diffuse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_diffuse.shift.sdc"]
