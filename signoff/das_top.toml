# das_top: sign-off of the assembled block as the layout flow builds it.
include = "signoff/das_top.common.toml"
design = "design.json"

# The flow's build folders, which -D moves for a trial layout, and the
# partition's own whole run, which the levels check reads.
[vars]
build = "build/das_top"
fiber_views = "build/das_fiber/views"
fiber_report = "build/das_fiber/signoff/report.json"

# The kit's density rules judge the filled GDS, partitions and all. Its
# extra rules are left out as at a release, because they run on one core
# for over an hour on a die of this size; das_top_extra.toml runs them.
[decks]
density = true
extra_rules = false

# Power bar of release 2.0, four partitions at 80.0 mW and 25.0 mW of the
# top's own: this release's own target, not the specification's
[[goal]]
figure = "power_mw"
max = 345.0
