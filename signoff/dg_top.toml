include = ["signoff/dg_top.limits.toml", "signoff/dg_top.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_top.shift.sdc"]

# POWER
# Release 1.3: 20% under release 1.2's 131.5 mW, at the typical corner on the workload run.
[[goal]]
figure = "power_mw"
max = 105.2
