# Release 2.1.1: ECO 2 of the top antshrike_bc8, made in metal on release 2.1's routed top, at 1.1 GHz
include = ["signoff/antshrike_bc8.limits.toml"]
design = "design_bc8_eco2.json"
patience = 4

# The start of the change, the change's outputs and the tile's views, which
# a trial may point elsewhere with -D
[vars]
start = "build/bc8/top/eco.def"
eco2 = "build/eco2/top"
tile_views = "build/eco2/tile/views"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# The tile's views come from its own ECO 2; at this level it is simulated as its RTL.
[[macro]]
name = "bc_lane_pair"
lef = "$tile_views/bc_lane_pair.lef"
gds = "$tile_views/bc_lane_pair.gds"
lib = { slow = "$tile_views/bc_lane_pair_slow.lib", fast = "$tile_views/bc_lane_pair_fast.lib", typical = "$tile_views/bc_lane_pair_typical.lib" }

[files]
synth = "build/eco2/top/1_synth.v"
def = "$eco2/eco2.def"
gds = "$eco2/eco2.gds"

# Only spare cells, their tie nets and the wiring of the touched nets may
# change, on M1 to M6 and V1 to V5, as in the tile. M1 stays out of the
# list because sign-off reads the enclosures of new VIA12s on cell pins as
# M1 wiring.
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M7", "M8", "M9", "Pad", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on release 2.1: cells, places, clock tree, pins, M7 and the supply layers above it stay as taped out"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched by the layout flow; the functional netlist is compared with
# scan held off, and the chains are flushed by the project's own scan test.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "tiles*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the top's chain segments stand ahead of tile 0's scan inputs"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control_hub.u_ahb_slave.request", "u_control_hub.u_core_registers.acknowledge"]
reason = "four-phase handshake between hclk and core_clk; each level enters a two-stage synchronizer and holds until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_control_hub.u_fabric_sync.first_stage"]
reason = "the core reads the fabric's reset state as a level through a two-stage synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_control_hub.u_fabric_reset_sync.first_stage"]
reason = "hresetn may fall at any time; its fall reaches the fabric logic only through this two-stage synchronizer in hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.sync_out"]
to = ["u_control_hub.u_core_reset_sync.first_stage"]
reason = "the slave reads the core's reset state as a level through a two-stage synchronizer in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control_hub.u_ahb_slave.request_local", "u_control_hub.u_ahb_slave.request_write", "u_control_hub.u_ahb_slave.request_op", "u_control_hub.u_ahb_slave.request_lane", "u_control_hub.u_ahb_slave.request_index", "u_control_hub.u_ahb_slave.request_wdata", "u_control_hub.u_ahb_slave.request_pair_high"]
reason = "request words are held in hclk while the request is high and captured in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_hub.u_core_registers.response_data", "u_control_hub.u_core_registers.response_error"]
reason = "response words are held in core_clk while the acknowledge is high and read in hclk on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "both edges of core_rst_n pass the plain two-stage core reset synchronizer, so the core logic enters and leaves reset at one core_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "synthesis built the reset mux (test_mode ? !core_rst_n : !synchronized) as an OA222 with the consensus term of core_rst_n and the synchronized level, which is 0 whenever test_mode is 0, so in functional mode the core registers take only the synchronized reset; the top's layout netlist is proved equal to its synthesis netlist and the derivative's RTL to release 1.2.1's"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn rises in step with hclk and is timed against hclk by the interface constraints; the slave takes it as a synchronous reset, and its fall acts only through the synchronized copy"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between hclk and core_clk flops, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave only tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), which htrans[1] alone decides"

# Generated by checks/bump_sources.py from the final DEF: the chip's
# bumps on a 30 um checkerboard, each a 16 um pad that
# meets the M9 straps of its rail beneath it.
[power.sources]
VDD = [["M9", 6.160, 15.285], ["M9", 12.160, 15.285], ["M9", 66.160, 15.285], ["M9", 72.160, 15.285], ["M9", 126.160, 15.285], ["M9", 132.160, 15.285], ["M9", 36.160, 45.285], ["M9", 42.160, 45.285], ["M9", 96.160, 45.285], ["M9", 102.160, 45.285], ["M9", 156.160, 45.285], ["M9", 162.160, 45.285], ["M9", 6.160, 75.285], ["M9", 12.160, 75.285], ["M9", 66.160, 75.285], ["M9", 72.160, 75.285], ["M9", 126.160, 75.285], ["M9", 132.160, 75.285], ["M9", 36.160, 105.285], ["M9", 42.160, 105.285], ["M9", 96.160, 105.285], ["M9", 102.160, 105.285], ["M9", 156.160, 105.285], ["M9", 162.160, 105.285], ["M9", 6.160, 135.285], ["M9", 12.160, 135.285], ["M9", 66.160, 135.285], ["M9", 72.160, 135.285], ["M9", 126.160, 135.285], ["M9", 132.160, 135.285], ["M9", 36.160, 165.285], ["M9", 42.160, 165.285], ["M9", 96.160, 165.285], ["M9", 102.160, 165.285], ["M9", 156.160, 165.285], ["M9", 162.160, 165.285], ["M9", 6.160, 195.285], ["M9", 12.160, 195.285], ["M9", 66.160, 195.285], ["M9", 72.160, 195.285], ["M9", 126.160, 195.285], ["M9", 132.160, 195.285], ["M9", 36.160, 225.285], ["M9", 42.160, 225.285], ["M9", 96.160, 225.285], ["M9", 102.160, 225.285], ["M9", 156.160, 225.285], ["M9", 162.160, 225.285], ["M9", 6.160, 255.285], ["M9", 12.160, 255.285], ["M9", 66.160, 255.285], ["M9", 72.160, 255.285], ["M9", 126.160, 255.285], ["M9", 132.160, 255.285], ["M9", 36.160, 285.285], ["M9", 42.160, 285.285], ["M9", 96.160, 285.285], ["M9", 102.160, 285.285], ["M9", 156.160, 285.285], ["M9", 162.160, 285.285], ["M9", 6.160, 315.285], ["M9", 12.160, 315.285], ["M9", 66.160, 315.285], ["M9", 72.160, 315.285], ["M9", 126.160, 315.285], ["M9", 132.160, 315.285], ["M9", 36.160, 345.285], ["M9", 42.160, 345.285], ["M9", 96.160, 345.285], ["M9", 102.160, 345.285], ["M9", 156.160, 345.285], ["M9", 162.160, 345.285], ["M9", 6.160, 375.285], ["M9", 12.160, 375.285], ["M9", 66.160, 375.285], ["M9", 72.160, 375.285], ["M9", 126.160, 375.285], ["M9", 132.160, 375.285], ["M9", 36.160, 405.285], ["M9", 42.160, 405.285], ["M9", 96.160, 405.285], ["M9", 102.160, 405.285], ["M9", 156.160, 405.285], ["M9", 162.160, 405.285], ["M9", 6.160, 435.285], ["M9", 12.160, 435.285], ["M9", 66.160, 435.285], ["M9", 72.160, 435.285], ["M9", 126.160, 435.285], ["M9", 132.160, 435.285], ["M9", 36.160, 465.285], ["M9", 42.160, 465.285], ["M9", 96.160, 465.285], ["M9", 102.160, 465.285], ["M9", 156.160, 465.285], ["M9", 162.160, 465.285], ["M9", 6.160, 495.285], ["M9", 12.160, 495.285], ["M9", 66.160, 495.285], ["M9", 72.160, 495.285], ["M9", 126.160, 495.285], ["M9", 132.160, 495.285]]
VSS = [["M9", 33.160, 15.285], ["M9", 39.160, 15.285], ["M9", 45.160, 15.285], ["M9", 93.160, 15.285], ["M9", 99.160, 15.285], ["M9", 105.160, 15.285], ["M9", 153.160, 15.285], ["M9", 159.160, 15.285], ["M9", 165.160, 15.285], ["M9", 3.160, 45.285], ["M9", 9.160, 45.285], ["M9", 15.160, 45.285], ["M9", 63.160, 45.285], ["M9", 69.160, 45.285], ["M9", 75.160, 45.285], ["M9", 123.160, 45.285], ["M9", 129.160, 45.285], ["M9", 135.160, 45.285], ["M9", 33.160, 75.285], ["M9", 39.160, 75.285], ["M9", 45.160, 75.285], ["M9", 93.160, 75.285], ["M9", 99.160, 75.285], ["M9", 105.160, 75.285], ["M9", 153.160, 75.285], ["M9", 159.160, 75.285], ["M9", 165.160, 75.285], ["M9", 3.160, 105.285], ["M9", 9.160, 105.285], ["M9", 15.160, 105.285], ["M9", 63.160, 105.285], ["M9", 69.160, 105.285], ["M9", 75.160, 105.285], ["M9", 123.160, 105.285], ["M9", 129.160, 105.285], ["M9", 135.160, 105.285], ["M9", 33.160, 135.285], ["M9", 39.160, 135.285], ["M9", 45.160, 135.285], ["M9", 93.160, 135.285], ["M9", 99.160, 135.285], ["M9", 105.160, 135.285], ["M9", 153.160, 135.285], ["M9", 159.160, 135.285], ["M9", 165.160, 135.285], ["M9", 3.160, 165.285], ["M9", 9.160, 165.285], ["M9", 15.160, 165.285], ["M9", 63.160, 165.285], ["M9", 69.160, 165.285], ["M9", 75.160, 165.285], ["M9", 123.160, 165.285], ["M9", 129.160, 165.285], ["M9", 135.160, 165.285], ["M9", 33.160, 195.285], ["M9", 39.160, 195.285], ["M9", 45.160, 195.285], ["M9", 93.160, 195.285], ["M9", 99.160, 195.285], ["M9", 105.160, 195.285], ["M9", 153.160, 195.285], ["M9", 159.160, 195.285], ["M9", 165.160, 195.285], ["M9", 3.160, 225.285], ["M9", 9.160, 225.285], ["M9", 15.160, 225.285], ["M9", 63.160, 225.285], ["M9", 69.160, 225.285], ["M9", 75.160, 225.285], ["M9", 123.160, 225.285], ["M9", 129.160, 225.285], ["M9", 135.160, 225.285], ["M9", 33.160, 255.285], ["M9", 39.160, 255.285], ["M9", 45.160, 255.285], ["M9", 93.160, 255.285], ["M9", 99.160, 255.285], ["M9", 105.160, 255.285], ["M9", 153.160, 255.285], ["M9", 159.160, 255.285], ["M9", 165.160, 255.285], ["M9", 3.160, 285.285], ["M9", 9.160, 285.285], ["M9", 15.160, 285.285], ["M9", 63.160, 285.285], ["M9", 69.160, 285.285], ["M9", 75.160, 285.285], ["M9", 123.160, 285.285], ["M9", 129.160, 285.285], ["M9", 135.160, 285.285], ["M9", 33.160, 315.285], ["M9", 39.160, 315.285], ["M9", 45.160, 315.285], ["M9", 93.160, 315.285], ["M9", 99.160, 315.285], ["M9", 105.160, 315.285], ["M9", 153.160, 315.285], ["M9", 159.160, 315.285], ["M9", 165.160, 315.285], ["M9", 3.160, 345.285], ["M9", 9.160, 345.285], ["M9", 15.160, 345.285], ["M9", 63.160, 345.285], ["M9", 69.160, 345.285], ["M9", 75.160, 345.285], ["M9", 123.160, 345.285], ["M9", 129.160, 345.285], ["M9", 135.160, 345.285], ["M9", 33.160, 375.285], ["M9", 39.160, 375.285], ["M9", 45.160, 375.285], ["M9", 93.160, 375.285], ["M9", 99.160, 375.285], ["M9", 105.160, 375.285], ["M9", 153.160, 375.285], ["M9", 159.160, 375.285], ["M9", 165.160, 375.285], ["M9", 3.160, 405.285], ["M9", 9.160, 405.285], ["M9", 15.160, 405.285], ["M9", 63.160, 405.285], ["M9", 69.160, 405.285], ["M9", 75.160, 405.285], ["M9", 123.160, 405.285], ["M9", 129.160, 405.285], ["M9", 135.160, 405.285], ["M9", 33.160, 435.285], ["M9", 39.160, 435.285], ["M9", 45.160, 435.285], ["M9", 93.160, 435.285], ["M9", 99.160, 435.285], ["M9", 105.160, 435.285], ["M9", 153.160, 435.285], ["M9", 159.160, 435.285], ["M9", 165.160, 435.285], ["M9", 3.160, 465.285], ["M9", 9.160, 465.285], ["M9", 15.160, 465.285], ["M9", 63.160, 465.285], ["M9", 69.160, 465.285], ["M9", 75.160, 465.285], ["M9", 123.160, 465.285], ["M9", 129.160, 465.285], ["M9", 135.160, 465.285], ["M9", 33.160, 495.285], ["M9", 39.160, 495.285], ["M9", 45.160, 495.285], ["M9", 93.160, 495.285], ["M9", 99.160, 495.285], ["M9", 105.160, 495.285], ["M9", 153.160, 495.285], ["M9", 159.160, 495.285], ["M9", 165.160, 495.285]]
