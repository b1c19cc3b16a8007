# das_top: sign-off of the assembled block as the layout flow builds it.
include = "signoff/das_top.common.toml"

# The kit's density rules judge the filled GDS, partitions and all. Its
# extra rules are left out as at a release, because they run on one core
# for over an hour on a die of this size; das_top_extra.toml runs them.
[decks]
density = true
extra_rules = false
