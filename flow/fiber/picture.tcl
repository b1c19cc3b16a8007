#------------------------------------------------------------------------------
# picture.tcl: placement pictures of a saved DEF
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] picture_load.tcl]

# The partition is fifteen times as long as it is high, so the picture is
# cut into a west and an east half to keep the rows visible. The density
# heat map stays empty outside the GUI, so density pictures come from
# scripts/density_map.py instead.
set half [expr {$width / 2}]

foreach {part left right} [list west 0 $half east $half $width] {
    save_image -area [list $left 0 $right $height] -width 1600 \
        -display_option {Nets/Signal false} -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} -display_option {Layers/* false} \
        $picture.placement_$part.png
}
