#------------------------------------------------------------------------------
# top_gds.tcl: laypnr's wiring check and merged GDS of das_top
#------------------------------------------------------------------------------

source flow/top/settings.tcl

set final  $::env(GDS_INPUT)
set output $::env(GDS_OUTPUT)
set views  $::env(FIBER_VIEWS)

read_db $final

set wiring_faults [check_wiring]
puts "top_gds: $wiring_faults wiring faults"
if {$wiring_faults} {
    error "top_gds: the routed top has wiring faults"
}

# The partition's GDS brings its own copies of the cells and banks. The
# kit's bank GDS holds a few empty cells of its bit kit, which are let
# through as they are. Pins come out on the pin purpose with their labels.
write_gds -tech $layer_tech -cells [list $cell_gds $sram_gds $views/$fiber.gds] \
          -allow_empty {^RM_IHPSG13_1P_BITKIT_} $output
