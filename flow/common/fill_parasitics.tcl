#------------------------------------------------------------------------------
# fill_parasitics.tcl: timing cost of metal fill at one corner
#------------------------------------------------------------------------------

# FLOW_LEVEL names the level's folder under flow (fiber or top). The slow
# corner is checked for setup and the fast one for hold, both in func mode.
set stage_corners $::env(FLOW_CORNER)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

switch $stage_corners {
    slow    { set check setup; set path_delay max; set slack_property slack_max }
    fast    { set check hold;  set path_delay min; set slack_property slack_min }
    default { error "fill_parasitics: corner $stage_corners is neither slow nor fast" }
}
set prefix $stage_output

#------------------------------------------------------------------------------
# Net capacitance from a SPEF file
#------------------------------------------------------------------------------

# Total capacitance of every net in fF, by the timer's name of the net.
proc spef_capacitance {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $text -> unit]} {
        error "fill_parasitics: no capacitance unit in $file"
    }
    set names {}
    foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names $index $name
    }
    set totals {}
    foreach {-> name value} [regexp -all -inline -line {^\*D_NET \*?(\S+) (\S+)$} $text] {
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        dict set totals [string map {\\ {}} $name] [expr {$value * $unit * 1000.0}]
    }
    return $totals
}

#------------------------------------------------------------------------------
# Clock nets of a path
#------------------------------------------------------------------------------

# Nets from the clock port to the register clock pins of the cell that a pin
# belongs to. The walk goes back through buffers, inverters and clock gates,
# whose clock input is the only input or the one the library marks as clock.
proc clock_nets {pin} {
    set nets {}
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return $nets
    }
    foreach clock_pin [get_pins -of_objects $cell] {
        if {![get_property $clock_pin is_register_clock]} {
            continue
        }
        set sink $clock_pin
        while {$sink ne ""} {
            set net [get_nets -quiet -of_objects $sink]
            if {$net eq "" || [get_full_name $net] in $nets} {
                break
            }
            lappend nets [get_full_name $net]
            set sink ""
            foreach driver [get_pins -quiet -of_objects $net] {
                if {[get_property $driver direction] ne "output"} {
                    continue
                }
                set inputs {}
                foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
                    if {[get_property $input direction] ne "input"} {
                        continue
                    }
                    if {[get_property $input is_clock]} {
                        set inputs [list $input]
                        break
                    }
                    lappend inputs $input
                }
                if {[llength $inputs] == 1} {
                    set sink [lindex $inputs 0]
                }
            }
        }
    }
    return $nets
}

#------------------------------------------------------------------------------
# Worst endpoints without fill
#------------------------------------------------------------------------------

read_spef $::env(FLOW_SPEF)

set endpoints {}
set path_nets {}
foreach path [find_timing_paths -path_delay $path_delay -group_path_count $report_paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $endpoints $name] || [dict size $endpoints] == $report_paths} {
        continue
    }
    dict set endpoints $name [list $endpoint [get_property $endpoint $slack_property]]
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
            dict set path_nets [get_full_name $net] data
        }
    }
    foreach pin [list [get_property $path startpoint] $endpoint] {
        foreach net [clock_nets $pin] {
            dict set path_nets $net clock
        }
    }
}
set worst_without [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]

#------------------------------------------------------------------------------
# Fill boxes
#------------------------------------------------------------------------------

# The boxes join the ground net as stripes in memory only, and the database
# is never saved. Grounded fill is the bound, because floating fill couples
# to ground only in series through its neighbours and so adds less.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# A box that touches the metal of any other net stops the extraction
# (RCX-0577). Such fill would short that net on silicon, so the fault is kept.
set skipped_layers {Activ GatPoly}

set ground [$block findNet VSS]
if {$ground eq "NULL" || $ground eq ""} {
    error "fill_parasitics: no ground net VSS"
}
set fill_wire [odb::dbSWire_create $ground ROUTED]

set channel [open $::env(FILL_BOXES) r]
set box_count 0
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5} {
        error "fill_parasitics: line $line_number of $::env(FILL_BOXES) is not LAYER x0 y0 x1 y1"
    }
    lassign $line layer_name x0 y0 x1 y1
    if {$layer_name in $skipped_layers} {
        continue
    }
    if {$layer_name ni $fill_layers} {
        error "fill_parasitics: unknown layer $layer_name on line $line_number of $::env(FILL_BOXES)"
    }
    if {![info exists layers($layer_name)]} {
        set layers($layer_name) [$tech findLayer $layer_name]
        set layer_counts($layer_name) 0
    }
    odb::dbSBox_create $fill_wire $layers($layer_name) \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
    incr layer_counts($layer_name)
    incr box_count
}
close $channel
foreach layer_name $fill_layers {
    if {[info exists layer_counts($layer_name)]} {
        puts [format "fill_parasitics: %-9s %8d boxes" $layer_name $layer_counts($layer_name)]
    }
}

#------------------------------------------------------------------------------
# Extraction with fill
#------------------------------------------------------------------------------

write_corner_spefs $prefix $rc_rules [array get capacitance_scale]
read_spef $prefix.$stage_corners.spef

set worst_with [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]

#------------------------------------------------------------------------------
# Added capacitance
#------------------------------------------------------------------------------

set before [spef_capacitance $::env(FLOW_SPEF)]
set after  [spef_capacitance $prefix.$stage_corners.spef]

set total_added 0.0
dict for {net capacitance} $after {
    if {[dict exists $before $net]} {
        set total_added [expr {$total_added + $capacitance - [dict get $before $net]}]
    }
}

# Largest addition on the data and the clock nets of the worst paths.
foreach kind {data clock} {
    set largest_added($kind) 0.0
    set largest_net($kind)   none
}
dict for {net kind} $path_nets {
    if {[dict exists $before $net] && [dict exists $after $net]} {
        set added [expr {[dict get $after $net] - [dict get $before $net]}]
        if {$added > $largest_added($kind) || $largest_net($kind) eq "none"} {
            set largest_added($kind) $added
            set largest_net($kind)   $net
        }
    }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set lines [list [format "%-60s %13s %13s %9s" endpoint slack_without slack_with delta_ps]]
dict for {name entry} $endpoints {
    lassign $entry endpoint without
    set with [get_property $endpoint $slack_property]
    lappend lines [format "%-60s %13.3f %13.3f %9.1f" $name $without $with [expr {1000.0 * ($with - $without)}]]
}

set summary [list \
    stage               [file tail $prefix] \
    check               $check \
    boxes               $box_count \
    worst_without_ns    [format %.3f $worst_without] \
    worst_with_ns       [format %.3f $worst_with] \
    delta_ps            [format %.1f [expr {1000.0 * ($worst_with - $worst_without)}]] \
    data_net_added_fF   [format %.3f $largest_added(data)] \
    data_net            $largest_net(data) \
    clock_net_added_fF  [format %.3f $largest_added(clock)] \
    clock_net           $largest_net(clock) \
    total_added_fF      [format %.1f $total_added]]
lappend lines "summary $summary"

set channel [open $prefix.fill.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
