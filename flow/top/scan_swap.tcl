#------------------------------------------------------------------------------
# scan_swap.tcl: top flops replaced by scan flops
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set plain [scan_swap $scan_cells $scan_enable_port]
if {$plain} {
    error "scan_swap: $plain flops of the top have no scan twin"
}

# The new flops' supply pins are joined to the grid here.
global_connect

save_stage
