# das_fiber: sign-off of the fiber partition as the layout flow builds it.
include = "signoff/das_fiber.common.toml"
design = "designs/das_fiber.json"

# The flow's build folder, which -D build=FOLDER moves for a trial layout.
[vars]
build = "build/das_fiber"

# The kit's density rules judge the filled GDS. Its extra rules are left out
# as at a release, because they run on one core for over an hour here;
# das_fiber_extra.toml runs them.
[decks]
density = true
extra_rules = false

# Power bar of release 2.0, a tenth below release 1.2's 89.19 mW: this
# release's own target, not the specification's
[[goal]]
figure = "power_mw"
max = 80.0
