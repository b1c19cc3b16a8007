# das_top_extra: top sign-off with the kit's extra DRC rules
include = "signoff/das_top.common.toml"
name = "das_top-extra"
design = "design.json"

[vars]
build = "build/das_top"
fiber_views = "build/das_fiber/views"
fiber_report = "build/das_fiber/signoff/report.json"

[decks]
density = true
extra_rules = true
