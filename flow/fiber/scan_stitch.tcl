#------------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location, west to east
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

scan_stitch $scan_chains $scan_strip_width

save_stage
