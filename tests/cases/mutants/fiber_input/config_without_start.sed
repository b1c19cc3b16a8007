# ------------------------------------------------------------------------------
# config_without_start.sed: configuration loaded as soon as it is pending
# ------------------------------------------------------------------------------
s/\.enable    (cfg_apply),/.enable    (cfg_pending),/
