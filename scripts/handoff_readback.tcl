#------------------------------------------------------------------------------
# handoff_readback.tcl: das_top abstract and timing view read back
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]

set corner  $::env(READBACK_CORNER)
set lef     $::env(READBACK_LEF)
set liberty $::env(READBACK_LIB)
set sdc     $::env(READBACK_SDC)
set wrapper $::env(READBACK_WRAPPER)
set output  $::env(READBACK_OUTPUT)
file mkdir [file dirname $output]

#------------------------------------------------------------------------------
# Kit and hand-off views
#------------------------------------------------------------------------------

# The kit's own LEFs, as the integration reads them, not the flow's copies.
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/$sram_master.lef
read_lef $lef

foreach lib [concat $libraries($corner) [list $sram_libraries($corner) $liberty]] {
    read_liberty $lib
}
read_verilog $wrapper
link_design ${design}_wrapper

#------------------------------------------------------------------------------
# Abstract as read
#------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    error "handoff_readback: no master $design in $lef"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channel [open [file rootname $output].lef.tsv w]
puts $channel [join [list size [expr {double([$master getWidth]) / $dbu}] \
                               [expr {double([$master getHeight]) / $dbu}]] \t]
foreach term [$master getMTerms] {
    puts $channel [join [list pin [$term getName] [$term getIoType] [$term getSigType]] \t]
}
set layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
    }
}
foreach layer [dict keys $layers] {
    puts $channel [join [list obstruction $layer] \t]
}
close $channel

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# Only the clocks, the derates and the output loads are taken from the
# hand-off SDC, since its port delays name registers inside the block. The
# derates must apply, because the view's clock-to-output arcs are written
# without them and its checks with them.
set kept {create_clock set_propagated_clock set_timing_derate set_load}
set channel [open $sdc r]
set command ""
set taken 0
while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(\S+)} $command -> name] && $name in $kept} {
        eval $command
        incr taken
    }
    set command ""
}
close $channel
if {![llength [all_clocks]] || $taken == 0} {
    error "handoff_readback: no clocks or derates taken from $sdc"
}
set_group_port_delays

write_port_figures $output $corner
