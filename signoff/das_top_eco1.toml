# das_top_eco1: top sign-off of release 1.2, ECO 1 on release 1.1
include = "signoff/das_top.common.toml"
name = "das_top-eco1"
design = "designs/das_top_eco1.json"

# The ECO's build folders, with the changed partition's views and its own
# whole run, which the levels check reads.
[vars]
build = "build/das_top_eco1"
fiber_views = "build/das_fiber_eco1/views"
fiber_report = "build/das_fiber_eco1/signoff/report.json"

[decks]
density = true
extra_rules = false

# Metal-only change on release 1.1's routed database, as at the partition
[frozen]
start = "build/das_top/8_final.def"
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
