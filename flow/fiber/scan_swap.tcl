#------------------------------------------------------------------------------
# scan_swap.tcl: plain flops replaced by scan flops
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# The swap runs on the database before the power grid exists, because the
# tool's own scan replacement crashes on IHP once the grid is built.
scan_swap $scan_cells $scan_enable_port

save_stage
