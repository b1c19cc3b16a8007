# das_top_extra: top sign-off with the kit's extra DRC rules
include = "signoff/das_top.common.toml"
name = "das_top"

[decks]
density = true
extra_rules = true
