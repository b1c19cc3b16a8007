#------------------------------------------------------------------------------
# picture_route.tcl: pictures of the routed partition
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] picture_load.tcl]

# The whole partition with its wires, supply straps hidden, and a close view
# of the bank read registers under the west end of bank 0, where the wiring
# is densest.
save_image -area [list 0 0 $width $height] -width 2400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture.route.png

set bank_left $width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_left [expr {min($bank_left, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
save_image -area [list [expr {$bank_left - 40}] 0 [expr {$bank_left + 200}] $height] -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture.route_bank0.png
