# das_top: sign-off of the assembled block as the layout flow builds it.
include = "signoff/das_top.limits.toml"
design = "design.json"

# The flat layout holds four partitions of about 40,000 cells each.
patience = 3

[vars]
fiber_views = "build/das_fiber/views"

[files]
synth = "build/das_top/synth/das_top.v"
def = "build/das_top/8_final.def"
gds = "build/das_top/8_final.gds"

# The kit's extra rules run on one core and take over an hour on a die of
# this size, so they are left out as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's views as its own flow writes them, and its own whole run
[[macro]]
name = "das_fiber"
lef = "$fiber_views/das_fiber.lef"
gds = "$fiber_views/das_fiber.gds"
lib = { slow = "$fiber_views/das_fiber_slow.lib", typical = "$fiber_views/das_fiber_typ.lib", fast = "$fiber_views/das_fiber_fast.lib" }
report = "build/das_fiber/signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/das_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_top.sdc"]

# Shift-mode budgets, the functional ones against the 40 ns shift clock
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "raw_out*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Scan ports, 40% of their chain's clock period (3.2 ns on clk in func)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 and 9 are swapped in and stitched by location in the layout; the RTL ties their outputs low"

# Crossings of the top node between clk and ring_clk (Bixbyite-DAS
# Specification, section 6.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.request"]
reason = "request level of the top node's handshake, ring_clk to clk through the two-stage synchronizer u_top_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.acknowledge"]
reason = "acknowledge level of the top node's handshake, clk to ring_clk through the two-stage synchronizer u_top_regs.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.want"]
reason = "request for a fresh copy after a core reset, a level from clk to ring_clk through the two-stage synchronizer u_top_regs.u_want_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.hold"]
reason = "the holding register does not change between request and acknowledge, and clk captures it only on the synchronized request"

# Resets (Bixbyite-DAS Specification, section 7.2). Each partition takes
# both raw resets at its pins and releases them through its own two-stage
# synchronizers, which its own sign-off proves.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_fiber*.rst_n", "u_fiber*.ring_rst_n"]
reason = "raw resets into the partitions, released inside each through its own two-stage reset synchronizers u_core_reset_sync and u_ring_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizers u_core_reset_sync and u_ring_reset_sync of the top"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizers, so the chains can shift through the synchronizer flops; both resets stay released while they shift"

# Pulses spaced apart and back to back at the odd-beat limit, the thirteenth
# case of the generated set, beside the twelve runs of the bench
[[extra_bench]]
top = "das_top_tb"
files = ["tb/das_top_tb.sv"]
plusargs = ["+case=spacing"]
