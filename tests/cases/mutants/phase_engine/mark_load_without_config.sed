# ------------------------------------------------------------------------------
# mark_load_without_config.sed: mark kept at a configuration start
# ------------------------------------------------------------------------------
s/assign mark_load = (access_start & access_config) | (|(access_valid & access_primed));/assign mark_load = |(access_valid \& access_primed);/
