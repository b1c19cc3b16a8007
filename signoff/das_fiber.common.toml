# das_fiber.common.toml: partition sign-off, all but design, build and decks
include = "signoff/das_fiber.limits.toml"

# Time-outs stretched for the decks on a layout of this size
patience = 3

[files]
synth = "$build/synth/das_fiber.v"
def = "$build/12_final.def"
gds = "$build/13_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/das_fiber.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_fiber.sdc"]

# Partition port budgets (Bixbyite-DAS Floorplan, section 5)
[[timing.port]]
name = "smp*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "res*"
output_ns = [-0.1, 4.5]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.1, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout; the RTL ties scan_out low"

# Crossings between clk and ring_clk (Bixbyite-DAS Specification, section 6.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "request level of the configuration handshake, ring_clk to clk through the two-stage synchronizer u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge level of the configuration handshake, clk to ring_clk through the two-stage synchronizer u_regs.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.want"]
reason = "request for a fresh configuration after a core reset, a level from clk to ring_clk through the two-stage synchronizer u_regs.u_want_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.short_pulse"]
reason = "sticky SHORT_PULSE status, a level from clk to ring_clk through the two-stage synchronizer u_regs.u_short_pulse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold"]
reason = "the holding register does not change between request and acknowledge, and clk captures it only on the synchronized request"

# Resets (Bixbyite-DAS Specification, section 7.2)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizers u_core_reset_sync and u_ring_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizer, so the chains can shift through the synchronizer flops; both resets stay released while they shift"

# Pulses spaced apart and back to back at the odd-beat limit, the thirteenth
# case of the generated set, beside the twelve runs of the bench
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=spacing"]

# Every gauge from 1 to 32, and configurations applied at pulse starts whose
# first beat closes no averaging window, at M = 4 and M = 8
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=gauge_sweep", "+case=window_start"]

# The FRAME_ERROR flag of every ring node (Bixbyite-DAS Specification,
# section 6.4): frames of the wrong length set it at each node, and a write
# of bit 2 of STATUS clears it. The twelve runs of the bench leave this test
# out, so without it no run of the draws reaches the flag.
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+test=frame_error"]

# Core resets released while the ring reset is held, with pulses under the
# reset configuration (Bixbyite-DAS Specification, section 7.2)
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=core_alone"]

# Pulses of an odd number of beats back to back at M = 1, and a lone last
# channel at M = 2 whose update must stand (Bixbyite-DAS Specification,
# sections 3.6, 4.3 and 4.4)
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=odd_pulses", "+case=lone_channel"]
