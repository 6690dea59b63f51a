# The 1.25 GHz grade, timed on the same database as antshrike_bc
include = ["signoff/antshrike_bc_g125.limits.toml", "signoff/antshrike_bc_common.toml"]
design = "design_g125.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_g125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
