# das_fiber_eco1: partition sign-off of release 1.2, ECO 1 on release 1.1
include = "signoff/das_fiber.common.toml"
name = "das_fiber-eco1"
design = "designs/das_fiber_eco1.json"

# The ECO's build folder. Its synthesis netlist is the patched RTL's, which
# the equivalence check compares with the changed layout.
[vars]
build = "build/das_fiber_eco1"

[decks]
density = true
extra_rules = false

# Metal-only change on release 1.1's routed database. The listed layers
# are those that must not change, so that the partition's abstract and the
# top's grid over it stand.
[frozen]
start = "build/das_fiber/12_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
