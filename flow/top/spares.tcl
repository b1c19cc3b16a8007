#------------------------------------------------------------------------------
# spares.tcl: spare cell clusters in the columns
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

#------------------------------------------------------------------------------
# Columns
#------------------------------------------------------------------------------

# Spares stand only in the west and east columns, clear of the partitions'
# pins, because the channels hold little more than the trunks.
set die [$block getDieArea]
lassign [dict get [fiber_boxes] u_fiber0] fiber_x0 - fiber_x1 -
set column_boxes [list \
    [list [$die xMin] [$die yMin] [expr {round(($fiber_x0 - $pin_halo) * $dbu)}] [$die yMax]] \
    [list [expr {round(($fiber_x1 + $pin_halo) * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]]

set column_cells {}
set lane_cells   {}
foreach inst [spare_logic_cells] {
    lassign [spare_center $inst] x y
    if {$x < $fiber_x0 * $dbu || $x > $fiber_x1 * $dbu} {
        lappend column_cells $inst
    } else {
        lappend lane_cells $inst
    }
}

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

set unit_cells [spare_unit_cells $spare_units]
set targets    [spare_targets $unit_cells $column_cells [expr {round($spare_dense_pitch * $dbu)}] \
                              [expr {round($spare_sparse_pitch * $dbu)}]]

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

set spares [spare_build $unit_cells $column_cells $targets $column_boxes]
lassign [spare_worst $lane_cells $spare_centers] lane_worst lane_where
puts [format "spares: worst distance %.1f um over %d cells between the columns (%s)" \
          $lane_worst [llength $lane_cells] $lane_where]

global_connect
check_placement

save_stage
