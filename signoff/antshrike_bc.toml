include = ["signoff/antshrike_bc.limits.toml", "signoff/antshrike_bc_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
