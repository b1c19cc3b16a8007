#------------------------------------------------------------------------------
# place.tcl: repair and detailed placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers from timing-driven placement and repair belong to no region.
# Those that landed in the band, or over the rowless strip and halo above
# it, join the band, or legalization would throw them out of it by a
# millimetre or more.
proc join_band {} {
    set region [$::block findRegion band]
    if {$region eq "NULL"} {
        return
    }
    set box    [lindex [$region getBoundaries] 0]
    set strip_end [expr {[[[lindex [bank_instances] end] getBBox] xMax] + round($::bank_halo * $::dbu)}]
    set joined 0
    foreach inst [$::block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        if {$y < [$box yMax] || $x < $strip_end} {
            $region addInst $inst
            incr joined
        }
    }
    puts "place: $joined new cells joined the band region"
}

#------------------------------------------------------------------------------
# Electrical repair
#------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, as the top's views and
# sign-off expect. scan_en and test_mode are held by case analysis and are
# left out.
buffer_ports

estimate_parasitics -placement

# scan_en and test_mode are held by case analysis, which leaves their nets
# unbuffered unless asked. scan_en reaches every flop and needs its tree.
repair_design -case_ports

join_band
detailed_placement

#------------------------------------------------------------------------------
# Setup repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup

# Setup repair moves and adds cells, which can leave long nets into the banks
# over their slew limit: repair those once more.
estimate_parasitics -placement
repair_design -case_ports

join_band
detailed_placement
optimize_mirroring
check_placement

save_stage
