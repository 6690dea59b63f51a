# Release 1.2.1: ECO 1 made in metal on release 1.2's routed database, at the 1.25 GHz grade
include = ["signoff/antshrike_bc_g125.limits.toml", "signoff/antshrike_bc_common.toml"]
design = "design_eco1_g125.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/eco1.def"
gds = "build/eco1/eco1.gds"

# Only spare inputs, tie connections and the wiring of the touched nets may
# change. M8, M9 and their vias hold the supply grid alone.
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on release 1.2: cells, places, clock tree, pins and the upper supply layers stay as taped out"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func_g125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
