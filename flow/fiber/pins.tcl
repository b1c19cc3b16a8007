#------------------------------------------------------------------------------
# pins.tcl: west and east edge pins on Metal3
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

#------------------------------------------------------------------------------
# Edge regions
#------------------------------------------------------------------------------

set placed {}
foreach {edge groups} [list left $west_pin_groups right $east_pin_groups] {
    foreach {group span patterns} $groups {
        set names {}
        foreach port [get_ports $patterns] {
            lappend names [get_full_name $port]
        }
        lassign $span low high
        set region [format "%s:%.2f-%.2f" $edge [expr {$low * $height}] [expr {$high * $height}]]
        set_io_pin_constraint -pin_names $names -region $region
        puts "pins: [llength $names] $group pins on $region"
        lappend placed {*}$names
    }
}

set loose {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        lappend loose [get_full_name $port]
    }
}
if {[llength $loose]} {
    error "pins: no edge region for [join $loose]"
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Both edges take horizontal pins, so the vertical layer is never used.
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

save_stage
