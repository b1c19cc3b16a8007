#------------------------------------------------------------------------------
# pins.tcl: west and east edge pins on Metal3
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

#------------------------------------------------------------------------------
# Pins of release 1.2
#------------------------------------------------------------------------------

# Every signal pin stands where release 1.2 put it, so that the top's
# floorplan, the port budgets and the bus plan's stations stand too. The
# table comes from release 1.2's pins stage, and each pin must also lie in
# its group's edge region.
set table [open [file join [file dirname [info script]] pin_places.txt] r]
set places {}
foreach line [split [read $table] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width pin_height
    dict set places $name [list $layer $x $y $width $pin_height]
}
close $table

proc in_region {name x y} {
    global west_pin_groups east_pin_groups height
    foreach {edge groups} [list 0 $west_pin_groups 1 $east_pin_groups] {
        foreach {group span patterns} $groups {
            foreach port [get_ports $patterns] {
                if {[get_full_name $port] ne $name} continue
                lassign $span low high
                set west [expr {$x < 1.0}]
                return [expr {$west != $edge && $y >= $low * $height && $y <= $high * $height}]
            }
        }
    }
    return 0
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $places $name]} {
        error "pins: $name has no place in the table"
    }
    lassign [dict get $places $name] layer x y width pin_height
    if {![in_region $name $x $y]} {
        error "pins: $name at ($x, $y) lies outside its edge region"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_height]
}
if {[dict size $places] != [llength [get_ports *]]} {
    error "pins: [dict size $places] places for [llength [get_ports *]] ports"
}

save_stage
