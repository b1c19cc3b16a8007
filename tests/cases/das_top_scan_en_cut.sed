# ------------------------------------------------------------------------------
# das_top_scan_en_cut.sed: one scan_en buffer of a das_top DEF cut off
# ------------------------------------------------------------------------------
# The cell that drives u_fiber1's scan_en loses its output connection, which
# leaves that partition pin and every load behind the same net without a
# driver. The net must sit on one line of the DEF, as the router writes it.
/^ *- [^ ]* .*( u_fiber1 scan_en )/s/ ( [^ ]* [XY] )//
