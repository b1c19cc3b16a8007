#------------------------------------------------------------------------------
# spares.tcl: spare cell clusters on free sites
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

set logic_cells [spare_logic_cells]
set unit_cells  [spare_unit_cells $spare_units]
set targets     [spare_targets $unit_cells $logic_cells [expr {round($spare_dense_pitch * $dbu)}] \
                               [expr {round($spare_sparse_pitch * $dbu)}]]

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Spares come after scan stitching, so no chain runs through them, and no
# placed cell moves to make room for them.
set spares [spare_build $unit_cells $logic_cells $targets {}]
global_connect
check_placement

save_stage
