#------------------------------------------------------------------------------
# annotation.tcl: parasitic annotation, open spare outputs aside
#------------------------------------------------------------------------------

# The report of report_parasitic_annotation in its own words, but for the
# outputs of spare cells that drive no net, which have nothing to extract.
# A third line counts those.
proc parasitic_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts {}
    set open_spares 0
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
            lappend counts $count
            continue
        }
        set name [string trim $line]
        if {$name eq "" || ![llength $counts]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![string match spare_* [lindex [split [get_full_name [get_cells -of_objects $pin]] /] end]]} {
            continue
        }
        # A session read from the database gives NULL for a pin with no net.
        # A tie whose every load a metal-only change took drives a net of
        # its own pin alone, which has no wire either.
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1} {
            incr open_spares
            lset counts end [expr {[lindex $counts end] - 1}]
        }
    }
    if {[llength $counts] != 2} {
        error "parasitic_annotation: unreadable report\n$text"
    }
    return [format "Found %d unannotated drivers.\nFound %d partially unannotated drivers.\nLeft out %d open outputs of spare cells." \
                {*}$counts $open_spares]
}
