#------------------------------------------------------------------------------
# image.tcl: layout picture of a das_top DEF
#------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(FIBER_VIEWS)/das_fiber.lef
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set area  [expr {[info exists ::env(IMAGE_AREA)] ? [list -area $::env(IMAGE_AREA)] : {}}]

# The supply straps over the whole die would hide the cells.
save_image -width $width {*}$area \
           -display_option {Nets/Power false} -display_option {Nets/Ground false} \
           $::env(IMAGE_PNG)
