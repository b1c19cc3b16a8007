#------------------------------------------------------------------------------
# macros.tcl: bank strip along the north edge
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_top  [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]

set banks [bank_instances]
if {[llength $banks] != 4} {
    error "macros: expected 4 banks of $sram_master, found [llength $banks]"
}

#------------------------------------------------------------------------------
# Strip position
#------------------------------------------------------------------------------

# Banks 0 to 3 run west to east, top edges on the core's north edge, so
# their pins face the logic band below. The strip ends bank_east_gap short
# of the east edge to leave the result registers a full-height column.
set bank_width  [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set strip_width [expr {4 * $bank_width + 3 * $bank_gap}]
set strip_left  [expr {floor(($die_right - $bank_east_gap - $strip_width) / $site_width) * $site_width}]
set strip_base  [expr {$core_top - $bank_height}]

set x $strip_left
foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $x $strip_base] \
                -orientation $bank_orientation -exact
    $bank setPlacementStatus FIRM
    puts [format "macros: %s at (%.2f, %.2f) %s" [$bank getName] $x $strip_base $bank_orientation]
    set x [expr {$x + $bank_width + $bank_gap}]
}

#------------------------------------------------------------------------------
# Rows and keep-out
#------------------------------------------------------------------------------

# IHP has no tap or end cap cells, so rows are only cut around the banks.
# The blockage over strip and halo keeps global placement out of the rowless
# gap too, which it would fill otherwise.
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set strip_right [expr {$strip_left + $strip_width}]
create_blockage -region [list [expr {$strip_left - $bank_halo}] [expr {$strip_base - $bank_halo}] \
                             [expr {min($strip_right + $bank_halo, $core_right)}] $core_top]

save_stage
