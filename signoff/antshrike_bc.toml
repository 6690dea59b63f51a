include = ["signoff/antshrike_bc.limits.toml", "signoff/antshrike_bc_common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
