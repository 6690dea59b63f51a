include = "signoff/antshrike_bc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# scan held off, and the chains are flushed by the project's own scan test.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Drivers, loads and budgets that the specification leaves to the design:
# the inputs are driven and the outputs loaded as the constraints state,
# hresetn is an AHB input, and the scan ends and the shift mode are timed to
# the tester's 200 MHz clock.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["core_clk", "hclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
