# das_fiber_extra: partition sign-off with the kit's extra DRC rules
include = "signoff/das_fiber.common.toml"
name = "das_fiber-extra"
design = "designs/das_fiber.json"

[vars]
build = "build/das_fiber"

[decks]
density = true
extra_rules = true
