include = ["signoff/prach_fde_1100.limits.toml", "signoff/implementation.toml"]
design = "design_1100.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
