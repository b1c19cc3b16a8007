#------------------------------------------------------------------------------
# handoff_sdc.tcl: standalone constraints of one level and mode
#------------------------------------------------------------------------------

source $::env(HANDOFF_SETTINGS)

set mode      $::env(SIGNOFF_MODE)
set database  $::env(HANDOFF_DB)
set spefs     $::env(HANDOFF_SPEFS)
set view_libs $::env(HANDOFF_VIEW_LIBS)
set sdc       $::env(HANDOFF_SDC)
set summary   $::env(HANDOFF_SUMMARY)
file mkdir [file dirname $summary]

#------------------------------------------------------------------------------
# Design at every corner
#------------------------------------------------------------------------------

# All three corners are loaded, so that each port's reference register is
# the one nearest the mean clock arrival over every corner, and a single
# file serves them all.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    set extra [expr {[dict exists $view_libs $corner] ? [dict get $view_libs $corner] : {}}]
    foreach lib [concat $libraries($corner) $extra] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Timing summary
#------------------------------------------------------------------------------

# Worst setup and hold slack by corner over the paths that each selection
# picks. The same summary from the written file must match this one.
proc worst_slack {side corner arguments} {
    set slack ""
    foreach end [find_timing_paths {*}$arguments -path_delay $side -corner $corner \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return none
    }
    format %.4f $slack
}

set selections [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
foreach clock [all_clocks] {
    lappend selections to_[get_name $clock] [list -to $clock]
}
set channel [open $summary w]
foreach corner $corners {
    foreach {name arguments} $selections {
        puts $channel [format "%-5s %-5s %-16s setup %10s hold %10s" $mode $corner $name \
                           [worst_slack max $corner $arguments] [worst_slack min $corner $arguments]]
    }
}
close $channel

#------------------------------------------------------------------------------
# Standalone file
#------------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_OUTPUT)]} {
    set output $::env(HANDOFF_OUTPUT)
    write_sdc -digits 4 $output.body
    set body [open $output.body r]
    set text [read $body]
    close $body
    file delete $output.body
    set rule [string repeat - 78]
    set channel [open $output w]
    puts $channel "#$rule"
    puts $channel "# [file tail $output]: $design constraints, $mode mode, standalone"
    puts $channel "#$rule"
    puts $channel ""
    puts -nonewline $channel $text
    close $channel
}
