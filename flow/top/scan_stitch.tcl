#------------------------------------------------------------------------------
# scan_stitch.tcl: top scan chains by location, west to east
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# Every flop of the top stands in the west or the east column, so each chain
# crosses the die once, and the crossing gets its trunk in the placement
# stage like any other net between the columns.
scan_stitch $scan_chains $scan_strip_width

save_stage
