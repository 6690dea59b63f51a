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
lib = { slow = "build/bc8/tile/views/bc_lane_pair_slow.lib", fast = "build/bc8/tile/views/bc_lane_pair_fast.lib", typical = "build/bc8/tile/views/bc_lane_pair_typical.lib" }

[files]
synth = "build/bc8/top/1_synth.v"
def = "build/bc8/top/eco.def"
gds = "build/bc8/top/eco.gds"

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
reason = "response words are held in core_clk while the acknowledge is high and read in hclk on the synchronized acknowledge; response_data is also read on the synchronized core reset, and the core changes it at no edge after the first edge of the reset until the release"

[[crossing]]
scheme = "qualified"
from = ["u_control_hub.u_core_registers.done"]
reason = "the done flag changes at no core_clk edge after the first edge of a core reset until the release, and the slave reads it only on the synchronized core reset, more than one hclk period after its last change"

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
# bumps on a 25 um checkerboard, each a 16 um pad that
# meets the M9 straps of its rail beneath it.
[power.sources]
VDD = [["M9", 6.160, 17.785], ["M9", 12.160, 17.785], ["M9", 54.160, 17.785], ["M9", 60.160, 17.785], ["M9", 66.160, 17.785], ["M9", 102.160, 17.785], ["M9", 108.160, 17.785], ["M9", 114.160, 17.785], ["M9", 156.160, 17.785], ["M9", 162.160, 17.785], ["M9", 30.160, 42.785], ["M9", 36.160, 42.785], ["M9", 42.160, 42.785], ["M9", 78.160, 42.785], ["M9", 84.160, 42.785], ["M9", 90.160, 42.785], ["M9", 132.160, 42.785], ["M9", 138.160, 42.785], ["M9", 6.160, 67.785], ["M9", 12.160, 67.785], ["M9", 54.160, 67.785], ["M9", 60.160, 67.785], ["M9", 66.160, 67.785], ["M9", 102.160, 67.785], ["M9", 108.160, 67.785], ["M9", 114.160, 67.785], ["M9", 156.160, 67.785], ["M9", 162.160, 67.785], ["M9", 30.160, 92.785], ["M9", 36.160, 92.785], ["M9", 42.160, 92.785], ["M9", 78.160, 92.785], ["M9", 84.160, 92.785], ["M9", 90.160, 92.785], ["M9", 132.160, 92.785], ["M9", 138.160, 92.785], ["M9", 6.160, 117.785], ["M9", 12.160, 117.785], ["M9", 54.160, 117.785], ["M9", 60.160, 117.785], ["M9", 66.160, 117.785], ["M9", 102.160, 117.785], ["M9", 108.160, 117.785], ["M9", 114.160, 117.785], ["M9", 156.160, 117.785], ["M9", 162.160, 117.785], ["M9", 30.160, 142.785], ["M9", 36.160, 142.785], ["M9", 42.160, 142.785], ["M9", 78.160, 142.785], ["M9", 84.160, 142.785], ["M9", 90.160, 142.785], ["M9", 132.160, 142.785], ["M9", 138.160, 142.785], ["M9", 6.160, 167.785], ["M9", 12.160, 167.785], ["M9", 54.160, 167.785], ["M9", 60.160, 167.785], ["M9", 66.160, 167.785], ["M9", 102.160, 167.785], ["M9", 108.160, 167.785], ["M9", 114.160, 167.785], ["M9", 156.160, 167.785], ["M9", 162.160, 167.785], ["M9", 30.160, 192.785], ["M9", 36.160, 192.785], ["M9", 42.160, 192.785], ["M9", 78.160, 192.785], ["M9", 84.160, 192.785], ["M9", 90.160, 192.785], ["M9", 132.160, 192.785], ["M9", 138.160, 192.785], ["M9", 6.160, 217.785], ["M9", 12.160, 217.785], ["M9", 54.160, 217.785], ["M9", 60.160, 217.785], ["M9", 66.160, 217.785], ["M9", 102.160, 217.785], ["M9", 108.160, 217.785], ["M9", 114.160, 217.785], ["M9", 156.160, 217.785], ["M9", 162.160, 217.785], ["M9", 30.160, 242.785], ["M9", 36.160, 242.785], ["M9", 42.160, 242.785], ["M9", 78.160, 242.785], ["M9", 84.160, 242.785], ["M9", 90.160, 242.785], ["M9", 132.160, 242.785], ["M9", 138.160, 242.785], ["M9", 6.160, 267.785], ["M9", 12.160, 267.785], ["M9", 54.160, 267.785], ["M9", 60.160, 267.785], ["M9", 66.160, 267.785], ["M9", 102.160, 267.785], ["M9", 108.160, 267.785], ["M9", 114.160, 267.785], ["M9", 156.160, 267.785], ["M9", 162.160, 267.785], ["M9", 30.160, 292.785], ["M9", 36.160, 292.785], ["M9", 42.160, 292.785], ["M9", 78.160, 292.785], ["M9", 84.160, 292.785], ["M9", 90.160, 292.785], ["M9", 132.160, 292.785], ["M9", 138.160, 292.785], ["M9", 6.160, 317.785], ["M9", 12.160, 317.785], ["M9", 54.160, 317.785], ["M9", 60.160, 317.785], ["M9", 66.160, 317.785], ["M9", 102.160, 317.785], ["M9", 108.160, 317.785], ["M9", 114.160, 317.785], ["M9", 156.160, 317.785], ["M9", 162.160, 317.785], ["M9", 30.160, 342.785], ["M9", 36.160, 342.785], ["M9", 42.160, 342.785], ["M9", 78.160, 342.785], ["M9", 84.160, 342.785], ["M9", 90.160, 342.785], ["M9", 132.160, 342.785], ["M9", 138.160, 342.785], ["M9", 6.160, 367.785], ["M9", 12.160, 367.785], ["M9", 54.160, 367.785], ["M9", 60.160, 367.785], ["M9", 66.160, 367.785], ["M9", 102.160, 367.785], ["M9", 108.160, 367.785], ["M9", 114.160, 367.785], ["M9", 156.160, 367.785], ["M9", 162.160, 367.785], ["M9", 30.160, 392.785], ["M9", 36.160, 392.785], ["M9", 42.160, 392.785], ["M9", 78.160, 392.785], ["M9", 84.160, 392.785], ["M9", 90.160, 392.785], ["M9", 132.160, 392.785], ["M9", 138.160, 392.785], ["M9", 6.160, 417.785], ["M9", 12.160, 417.785], ["M9", 54.160, 417.785], ["M9", 60.160, 417.785], ["M9", 66.160, 417.785], ["M9", 102.160, 417.785], ["M9", 108.160, 417.785], ["M9", 114.160, 417.785], ["M9", 156.160, 417.785], ["M9", 162.160, 417.785], ["M9", 30.160, 442.785], ["M9", 36.160, 442.785], ["M9", 42.160, 442.785], ["M9", 78.160, 442.785], ["M9", 84.160, 442.785], ["M9", 90.160, 442.785], ["M9", 132.160, 442.785], ["M9", 138.160, 442.785], ["M9", 6.160, 467.785], ["M9", 12.160, 467.785], ["M9", 54.160, 467.785], ["M9", 60.160, 467.785], ["M9", 66.160, 467.785], ["M9", 102.160, 467.785], ["M9", 108.160, 467.785], ["M9", 114.160, 467.785], ["M9", 156.160, 467.785], ["M9", 162.160, 467.785], ["M9", 30.160, 492.785], ["M9", 36.160, 492.785], ["M9", 42.160, 492.785], ["M9", 78.160, 492.785], ["M9", 84.160, 492.785], ["M9", 90.160, 492.785], ["M9", 132.160, 492.785], ["M9", 138.160, 492.785]]
VSS = [["M9", 27.160, 17.785], ["M9", 33.160, 17.785], ["M9", 39.160, 17.785], ["M9", 81.160, 17.785], ["M9", 87.160, 17.785], ["M9", 129.160, 17.785], ["M9", 135.160, 17.785], ["M9", 141.160, 17.785], ["M9", 3.160, 42.785], ["M9", 9.160, 42.785], ["M9", 15.160, 42.785], ["M9", 57.160, 42.785], ["M9", 63.160, 42.785], ["M9", 105.160, 42.785], ["M9", 111.160, 42.785], ["M9", 117.160, 42.785], ["M9", 153.160, 42.785], ["M9", 159.160, 42.785], ["M9", 165.160, 42.785], ["M9", 27.160, 67.785], ["M9", 33.160, 67.785], ["M9", 39.160, 67.785], ["M9", 81.160, 67.785], ["M9", 87.160, 67.785], ["M9", 129.160, 67.785], ["M9", 135.160, 67.785], ["M9", 141.160, 67.785], ["M9", 3.160, 92.785], ["M9", 9.160, 92.785], ["M9", 15.160, 92.785], ["M9", 57.160, 92.785], ["M9", 63.160, 92.785], ["M9", 105.160, 92.785], ["M9", 111.160, 92.785], ["M9", 117.160, 92.785], ["M9", 153.160, 92.785], ["M9", 159.160, 92.785], ["M9", 165.160, 92.785], ["M9", 27.160, 117.785], ["M9", 33.160, 117.785], ["M9", 39.160, 117.785], ["M9", 81.160, 117.785], ["M9", 87.160, 117.785], ["M9", 129.160, 117.785], ["M9", 135.160, 117.785], ["M9", 141.160, 117.785], ["M9", 3.160, 142.785], ["M9", 9.160, 142.785], ["M9", 15.160, 142.785], ["M9", 57.160, 142.785], ["M9", 63.160, 142.785], ["M9", 105.160, 142.785], ["M9", 111.160, 142.785], ["M9", 117.160, 142.785], ["M9", 153.160, 142.785], ["M9", 159.160, 142.785], ["M9", 165.160, 142.785], ["M9", 27.160, 167.785], ["M9", 33.160, 167.785], ["M9", 39.160, 167.785], ["M9", 81.160, 167.785], ["M9", 87.160, 167.785], ["M9", 129.160, 167.785], ["M9", 135.160, 167.785], ["M9", 141.160, 167.785], ["M9", 3.160, 192.785], ["M9", 9.160, 192.785], ["M9", 15.160, 192.785], ["M9", 57.160, 192.785], ["M9", 63.160, 192.785], ["M9", 105.160, 192.785], ["M9", 111.160, 192.785], ["M9", 117.160, 192.785], ["M9", 153.160, 192.785], ["M9", 159.160, 192.785], ["M9", 165.160, 192.785], ["M9", 27.160, 217.785], ["M9", 33.160, 217.785], ["M9", 39.160, 217.785], ["M9", 81.160, 217.785], ["M9", 87.160, 217.785], ["M9", 129.160, 217.785], ["M9", 135.160, 217.785], ["M9", 141.160, 217.785], ["M9", 3.160, 242.785], ["M9", 9.160, 242.785], ["M9", 15.160, 242.785], ["M9", 57.160, 242.785], ["M9", 63.160, 242.785], ["M9", 105.160, 242.785], ["M9", 111.160, 242.785], ["M9", 117.160, 242.785], ["M9", 153.160, 242.785], ["M9", 159.160, 242.785], ["M9", 165.160, 242.785], ["M9", 27.160, 267.785], ["M9", 33.160, 267.785], ["M9", 39.160, 267.785], ["M9", 81.160, 267.785], ["M9", 87.160, 267.785], ["M9", 129.160, 267.785], ["M9", 135.160, 267.785], ["M9", 141.160, 267.785], ["M9", 3.160, 292.785], ["M9", 9.160, 292.785], ["M9", 15.160, 292.785], ["M9", 57.160, 292.785], ["M9", 63.160, 292.785], ["M9", 105.160, 292.785], ["M9", 111.160, 292.785], ["M9", 117.160, 292.785], ["M9", 153.160, 292.785], ["M9", 159.160, 292.785], ["M9", 165.160, 292.785], ["M9", 27.160, 317.785], ["M9", 33.160, 317.785], ["M9", 39.160, 317.785], ["M9", 81.160, 317.785], ["M9", 87.160, 317.785], ["M9", 129.160, 317.785], ["M9", 135.160, 317.785], ["M9", 141.160, 317.785], ["M9", 3.160, 342.785], ["M9", 9.160, 342.785], ["M9", 15.160, 342.785], ["M9", 57.160, 342.785], ["M9", 63.160, 342.785], ["M9", 105.160, 342.785], ["M9", 111.160, 342.785], ["M9", 117.160, 342.785], ["M9", 153.160, 342.785], ["M9", 159.160, 342.785], ["M9", 165.160, 342.785], ["M9", 27.160, 367.785], ["M9", 33.160, 367.785], ["M9", 39.160, 367.785], ["M9", 81.160, 367.785], ["M9", 87.160, 367.785], ["M9", 129.160, 367.785], ["M9", 135.160, 367.785], ["M9", 141.160, 367.785], ["M9", 3.160, 392.785], ["M9", 9.160, 392.785], ["M9", 15.160, 392.785], ["M9", 57.160, 392.785], ["M9", 63.160, 392.785], ["M9", 105.160, 392.785], ["M9", 111.160, 392.785], ["M9", 117.160, 392.785], ["M9", 153.160, 392.785], ["M9", 159.160, 392.785], ["M9", 165.160, 392.785], ["M9", 27.160, 417.785], ["M9", 33.160, 417.785], ["M9", 39.160, 417.785], ["M9", 81.160, 417.785], ["M9", 87.160, 417.785], ["M9", 129.160, 417.785], ["M9", 135.160, 417.785], ["M9", 141.160, 417.785], ["M9", 3.160, 442.785], ["M9", 9.160, 442.785], ["M9", 15.160, 442.785], ["M9", 57.160, 442.785], ["M9", 63.160, 442.785], ["M9", 105.160, 442.785], ["M9", 111.160, 442.785], ["M9", 117.160, 442.785], ["M9", 153.160, 442.785], ["M9", 159.160, 442.785], ["M9", 165.160, 442.785], ["M9", 27.160, 467.785], ["M9", 33.160, 467.785], ["M9", 39.160, 467.785], ["M9", 81.160, 467.785], ["M9", 87.160, 467.785], ["M9", 129.160, 467.785], ["M9", 135.160, 467.785], ["M9", 141.160, 467.785], ["M9", 3.160, 492.785], ["M9", 9.160, 492.785], ["M9", 15.160, 492.785], ["M9", 57.160, 492.785], ["M9", 63.160, 492.785], ["M9", 105.160, 492.785], ["M9", 111.160, 492.785], ["M9", 117.160, 492.785], ["M9", 153.160, 492.785], ["M9", 159.160, 492.785], ["M9", 165.160, 492.785]]
