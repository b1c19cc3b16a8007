#------------------------------------------------------------------------------
# groute.tcl: partition antennas, global route and timing on the routes
#------------------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
set scan_enable_free 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]

#------------------------------------------------------------------------------
# Antenna diodes at the partitions
#------------------------------------------------------------------------------

# Puts a diode on the net at the place given, for legalization to move to
# the nearest free site.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes dbu
    set inst [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

# Every partition input gets a diode just outside the pin keep-out, and
# every gate that a partition drives gets one beside it. A net between two
# partitions is covered by the diode at its input.
set diode_width [microns [$diode_master getWidth]]
set driven 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fiber} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set y [microns [$box yMin]]
        if {[$iterm isInputSignal]} {
            add_diode $net [expr {[microns [$box xMin]] - $pin_halo - 2 * $diode_width}] $y
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
            lassign [$gate getLocation] x y
            add_diode $net [microns $x] [microns $y]
            incr driven
        }
    }
}
puts "groute: $diodes diodes at partition pins, $driven of them beside gates that a partition drives"

global_connect
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $congestion_iterations -verbose \
             -congestion_report_file $stage_output.congestion.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# The margin leaves room for what the detailed routes add to each net.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $stage_output.antenna.rpt

#------------------------------------------------------------------------------
# Timing on the routes
#------------------------------------------------------------------------------

repair_on_routes $setup_margin $hold_margin

port_balance $stage_output.balance.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $stage_output.guide
save_stage
