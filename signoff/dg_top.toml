include = ["signoff/dg_top.limits.toml", "signoff/dg_top.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dg_top.func.sdc"]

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
report = "build/signoff/dg_diffuse/report.json"

# POWER
# Release 1.3: 20% under release 1.2's 131.5 mW, at the typical corner on the workload run.
[[goal]]
figure = "power_mw"
max = 105.2
