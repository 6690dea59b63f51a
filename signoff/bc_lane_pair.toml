# Release 2.0: the hardened tile bc_lane_pair, two lanes with their call
# stations, at 1.1 GHz; tested where it stands in the top's bench
include = ["signoff/bc_lane_pair.limits.toml"]
design = "design_bc_lane_pair.json"
patience = 2

[files]
synth = "build/bc8/tile/1_synth.v"
def = "build/bc8/tile/eco.def"
gds = "build/bc8/tile/eco.gds"

[[mode]]
name = "func"
sdc = ["derivative/constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["derivative/constraints/tile_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan is stitched by the layout flow; the functional netlist is compared with
# scan held off.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Port budgets of the top's floorplan, as the tile's interface constraints
# give them in both modes, then the drivers and loads that they assume
[[timing.port]]
name = ["win_valid", "win_hdr", "win_lane*", "win_data*"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["credit*", "rsp_*", "busy*", "set_ready*"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["enable*", "spare_in*"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["call_in_valid", "call_in_lane*", "call_in_hdr", "call_in_data*", "rst", "scan_in*"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["call_out_valid", "call_out_lane*", "call_out_hdr", "call_out_data*"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["call_in_ready"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["call_out_ready"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["tile_id*"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["spare_out*"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Spare ports for a later metal change across the tile's edge: each input
# reaches a spare inverter whose output stays open, and each output comes
# from a spare NAND2 whose tied inputs hold it low
[[allow]]
what = "unread_input"
names = ["spare_in[*]"]
reason = "spare_in feeds spare gates only; the top ties it low and a metal change may use it"

[[allow]]
what = "constant_output"
names = ["spare_out[*]"]
reason = "spare_out is driven by spare gates tied to give a low level; the top leaves it open and a metal change may use it"
