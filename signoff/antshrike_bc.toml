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
from = ["u_reset_sync.u_second", "core_rst_n"]
to = ["u_control_hub.u_core_reset_sync.first_stage"]
reason = "the slave reads the core's reset state as a level through a two-stage synchronizer in hclk; core_rst_n reaches it through the set of the core reset synchronizer"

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
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["func"]
reason = "core_rst_n clears and sets the two-stage core reset synchronizer, which releases the reset two core_clk edges after core_rst_n rises"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the assertion passes the synchronizer's set at once into the synchronous resets and clock-gate enables of the core; core_rst_n is held low for at least 16 core_clk cycles (interface document, Resets), so every register is reset by a clock edge, and the release is synchronous"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is the fabric's reset, synchronous to hclk and timed against hclk by the interface constraints; the slave takes it as a synchronous reset"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between hclk and core_clk flops, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave only tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), which htrans[1] alone decides"

# Coverage
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out = test_mode ? !rst_n_in : !second_qn;"]
reason = "test_mode is 0 in functional operation, and the functional bench holds it there; the scan shift check drives it"
