# das_top: sign-off of the assembled block as the layout flow builds it.
include = "signoff/das_top.limits.toml"
design = "design.json"

[vars]
fiber_views = "build/das_fiber/views"

[files]
synth = "build/das_top/synth/das_top.v"
def = "build/das_top/4_place.def"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "das_fiber"
lef = "$fiber_views/das_fiber.lef"
gds = "$fiber_views/das_fiber.gds"
lib = { slow = "$fiber_views/das_fiber_slow.lib", typical = "$fiber_views/das_fiber_typ.lib", fast = "$fiber_views/das_fiber_fast.lib" }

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
