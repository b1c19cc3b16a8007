#------------------------------------------------------------------------------
# parasitics.tcl: extracted parasitics of each corner
#------------------------------------------------------------------------------

# The kit's rules are nominal. Each corner's file scales their capacitance,
# as sign-off does. scales holds a factor for each of slow, typ and fast.
proc write_corner_spefs {output rules scales} {
    extract_parasitics -ext_model_file $rules
    write_spef $output.nominal.spef

    set channel [open $output.nominal.spef r]
    set nominal [read $channel]
    close $channel
    foreach corner {slow typ fast} {
        set unit "*C_UNIT [dict get $scales $corner] PF"
        set text [regsub -line {^\*C_UNIT 1 PF$} $nominal $unit]
        if {[string first $unit $text] < 0} {
            error "final: no capacitance unit line to scale in $output.nominal.spef"
        }
        set channel [open $output.$corner.spef w]
        puts -nonewline $channel $text
        close $channel
    }
}
