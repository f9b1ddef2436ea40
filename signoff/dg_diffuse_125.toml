include = ["signoff/dg_diffuse_125.limits.toml", "signoff/dg_diffuse.common.toml"]

# MODES
# The 125 MHz grade differs only in the core clock of the functional mode.
[[mode]]
name = "func"
sdc = ["constraints/dg_diffuse.func_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_diffuse.shift.sdc"]

# WORKLOAD
# The power and IR drop of the grade come from the workload run with the core clock at 8.0 ns.
[power]
workload = "test=workload +period_ns=8.0"
