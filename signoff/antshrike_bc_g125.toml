# The 1.25 GHz grade, timed on the same database as antshrike_bc
include = ["signoff/antshrike_bc_g125.limits.toml", "signoff/antshrike_bc_common.toml"]
design = "design_g125.json"
patience = 4

# The grade is timed at the statement of work's corners alone (setup at SS,
# hold at SS and FF); the typical corner adds nothing that it asks for.
[[mode]]
name = "func"
sdc = ["constraints/func_g125.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]
