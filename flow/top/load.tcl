#------------------------------------------------------------------------------
# load.tcl: opens das_top for one flow stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage_input  $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
set stage_sdc    $::env(FLOW_SDC)
set fiber_lef    $::env(FIBER_LEF)
set fiber_lib    [expr {[info exists ::env(FIBER_LIB)] ? $::env(FIBER_LIB) : ""}]
file mkdir [file dirname $stage_output]

#------------------------------------------------------------------------------
# Libraries and design
#------------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
if {$fiber_lib ne ""} {
    read_liberty $fiber_lib
}

if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $fiber_lef
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

read_sdc $stage_sdc
source $rc_setup
set_dont_use $dont_use
if {[file extension $stage_input] ne ".v"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Stage output
#------------------------------------------------------------------------------

proc save_stage {} {
    write_db  $::stage_output.odb
    write_def $::stage_output.def
}

#------------------------------------------------------------------------------
# Partitions and lanes
#------------------------------------------------------------------------------

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Boxes of the partitions in microns, {name {x0 y0 x1 y1}}, south to north.
proc fiber_boxes {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::fiber} continue
        set box [$inst getBBox]
        lappend found [list [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] \
                                                  [microns [$box xMax]] [microns [$box yMax]]]]
    }
    set boxes {}
    foreach entry [lsort -real -index {1 1} $found] {
        dict set boxes {*}$entry
    }
    return $boxes
}

# The margins and channels beside the partitions, {y0 y1} south to north.
proc die_lanes {} {
    set die    [$::block getDieArea]
    set bottom [microns [$die yMin]]
    set lanes  {}
    dict for {name box} [fiber_boxes] {
        lappend lanes [list $bottom [lindex $box 1]]
        set bottom [lindex $box 3]
    }
    lappend lanes [list $bottom [microns [$die yMax]]]
    return $lanes
}
