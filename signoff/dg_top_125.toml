include = ["signoff/dg_top_125.limits.toml", "signoff/dg_top.common.toml"]

# MODES
# The 125 MHz grade differs only in the core clock of the functional mode.
[[mode]]
name = "func"
sdc = ["constraints/dg_top.func_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dg_top.shift.sdc"]

# PARTITION
# Each copy counts with the power of the partition's own sign-off run at the same grade.
[[macro]]
name = "dg_diffuse"
lef = "build/dg_diffuse/views/dg_diffuse.lef"
gds = "build/dg_diffuse/final.gds"
lib = { slow = "build/dg_diffuse/views/dg_diffuse_slow.lib", typical = "build/dg_diffuse/views/dg_diffuse_typ.lib", fast = "build/dg_diffuse/views/dg_diffuse_fast.lib" }
report = "build/signoff/dg_diffuse_125/report.json"

# POWER
# The 115 MHz grade's energy per cycle: 105.2 mW x 8.7 / 8.0, on the same workload run.
[[goal]]
figure = "power_mw"
max = 114.4

# WORKLOAD
# The power and IR drop of the grade come from the workload run with the core clock at 8.0 ns.
[power]
workload = "test=workload +period_ns=8.0"
