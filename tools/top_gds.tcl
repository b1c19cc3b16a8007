#------------------------------------------------------------------------------
# top_gds.tcl: laypnr's wiring check and merged GDS of das_top
#------------------------------------------------------------------------------

source flow/top/settings.tcl

set final  $::env(GDS_INPUT)
set output $::env(GDS_OUTPUT)

read_db $final

set wiring_faults [check_wiring]
puts "top_gds: $wiring_faults wiring faults"
if {$wiring_faults} {
    error "top_gds: the routed top has wiring faults"
}

# The partition stays an empty cell here, and merge_gds.py puts its own GDS
# in, since this writer adds the shapes of a cell that two files hold, and
# the partition's GDS holds the kit's cells again. Pins come out on the pin
# purpose with their labels.
write_gds -tech $layer_tech -cells [list $cell_gds] -allow_empty "^${fiber}\$" $output
