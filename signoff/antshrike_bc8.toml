# Release 2.0: the eight-lane top antshrike_bc8 over four hardened bc_lane_pair tiles, at 1.1 GHz
include = ["signoff/antshrike_bc8.limits.toml"]
design = "design_bc8.json"
patience = 4

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# The tile's views come from its own flow; at this level it is simulated as its RTL.
[[macro]]
name = "bc_lane_pair"
lef = "build/bc8/tile/views/bc_lane_pair.lef"
gds = "build/bc8/tile/views/bc_lane_pair.gds"
lib = { slow = "build/bc8/tile/views/bc_lane_pair_slow.lib", fast = "build/bc8/tile/views/bc_lane_pair_fast.lib" }
