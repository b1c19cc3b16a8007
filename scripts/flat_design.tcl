#------------------------------------------------------------------------------
# flat_design.tcl: both levels read flat, each partition under its instance
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common annotation.tcl]

# Reads the libraries of one corner, both netlists and the parasitics of both
# levels, the partition's read once for each instance path, and returns the
# partition instances. The top's settings must be sourced first.
proc read_flat_design {corner top_netlist top_spef fiber_netlist fiber_spef caller} {
    global libraries sram_libraries design fiber
    foreach lib [concat $libraries($corner) [list $sram_libraries($corner)]] {
        read_liberty $lib
    }
    read_verilog $fiber_netlist
    read_verilog $top_netlist
    link_design $design

    set fibers [lsort [lmap cell [get_cells -filter "ref_name == $fiber" *] {get_full_name $cell}]]
    if {$fibers ne {u_fiber0 u_fiber1 u_fiber2 u_fiber3}} {
        error "$caller: expected u_fiber0 to u_fiber3, found '$fibers'"
    }

    read_spef $top_spef
    foreach inst $fibers {
        read_spef -path $inst $fiber_spef
    }
    return $fibers
}

# Worst slack of the constrained paths that the arguments pick, or NaN if
# there is none.
proc worst {side arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach path $paths {
        # The timer gives a path without a check a slack of about 1e30 s.
        set value [$path slack]
        if {abs($value) > 1e-3} continue
        set value [sta::time_sta_ui $value]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return NaN
    }
    format %.3f $slack
}

# Reference pin of each clock's port delays in a hand-off SDC, as
# {clock pin}. The hand-off session picked it, so it is read here and never
# searched for again. A clock whose delays name no pin, or more than one,
# maps to none.
proc handoff_references {sdc} {
    set channel [open $sdc r]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
        set pin none
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
        dict set pins $clock $pin 1
    }
    set found {}
    dict for {clock names} $pins {
        set names [dict keys $names]
        dict set found $clock [expr {[llength $names] == 1 ? [lindex $names 0] : "none"}]
    }
    return $found
}
