#------------------------------------------------------------------------------
# global.tcl: density split and first global placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [microns [$die xMax]]
set height [microns [$die yMax]]

set banks       [bank_instances]
set strip_left  [microns [[[lindex $banks 0] getBBox] xMin]]
set strip_right [microns [[[lindex $banks end] getBBox] xMax]]
set strip_base  [microns [[[lindex $banks 0] getBBox] yMin]]

# The band runs under the whole strip, from the bank halo down to the south
# edge. Everything outside it (west region, east column) takes the rest.
set band_left [expr {$strip_left - $bank_halo}]
set band_top  [expr {$strip_base - $bank_halo}]
set band_room [expr {($width - $band_left) * $band_top}]
set rest_room [expr {$band_left * $height + ($width - $strip_right - $bank_halo) * ($height - $band_top)}]

#------------------------------------------------------------------------------
# Register groups and their logic
#------------------------------------------------------------------------------

# Each group also takes the logic cells in the fan-in of its registers, back
# to the registers that feed them, so its area counts what is placed with it.
proc claim_fanin {register group} {
    global owner
    set pending [list $register]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                if {[info exists owner([$source getName])]} continue
                set owner([$source getName]) $group
                lappend pending $source
            }
        }
    }
}

set total_area 0.0
set registers  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set total_area [expr {$total_area + [cell_area $inst]}]
    if {[$master isSequential]} {
        lappend registers $inst
    }
}

# Names are matched as the RTL spells them, without the escapes of the
# database.
set stages {}
foreach inst $registers {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp $arctangent_registers $plain -> stage]} {
        set owner($name) [list arctangent $stage]
        lappend stages $stage
        continue
    }
    foreach pattern $band_registers {
        if {[regexp $pattern $plain]} {
            set owner($name) band
            break
        }
    }
}
set stages [lsort -integer -unique $stages]
if {![llength $stages]} {
    error "global: no register matches $arctangent_registers"
}

foreach inst $registers {
    set name [$inst getName]
    if {[info exists owner($name)]} {
        claim_fanin $inst $owner($name)
    }
}

set band_area 0.0
foreach stage $stages {
    set stage_area($stage) 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists owner($name)]} continue
    if {$owner($name) eq "band"} {
        set band_area [expr {$band_area + [cell_area $inst]}]
    } else {
        set stage [lindex $owner($name) 1]
        set stage_area($stage) [expr {$stage_area($stage) + [cell_area $inst]}]
    }
}

#------------------------------------------------------------------------------
# Split stage
#------------------------------------------------------------------------------

# Stages from the split on go into the band. The split that brings the two
# densities closest wins.
set best {}
foreach split [concat $stages [expr {[lindex $stages end] + 1}]] {
    set inside $band_area
    foreach stage $stages {
        if {$stage >= $split} {
            set inside [expr {$inside + $stage_area($stage)}]
        }
    }
    set band_density [expr {$inside / $band_room}]
    set rest_density [expr {($total_area - $inside) / $rest_room}]
    set gap [expr {abs($band_density - $rest_density)}]
    puts [format "global: split at stage %2d: band %.1f%%, west %.1f%%" \
              $split [expr {100 * $band_density}] [expr {100 * $rest_density}]]
    if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $split $gap $band_density $rest_density]
    }
}
lassign $best split gap band_density rest_density
puts [format "global: arctangent stages %d and later go into the band (band %.1f%%, west %.1f%%)" \
          $split [expr {100 * $band_density}] [expr {100 * $rest_density}]]

if {$density_split} {
    set region [odb::dbRegion_create $block band]
    odb::dbBox_create $region [expr {round($band_left * $dbu)}] 0 \
                              [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]
    $region setRegionType EXCLUSIVE

    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists owner($name)]} continue
        if {$owner($name) eq "band" || [lindex $owner($name) 1] >= $split} {
            $region addInst $inst
            incr members
        }
    }
    puts "global: $members cells in the band region"
}

#------------------------------------------------------------------------------
# Read registers at the bank pins
#------------------------------------------------------------------------------

# The bank read path has under 1 ns left after the access time, so each
# register that A_DOUT loads is fixed in the two rows under the strip,
# as near below its pin as the packing allows.
set row_top  [expr {round($band_top * $dbu)}]
set site     [expr {round($site_width * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
    set bottom [lindex [$row getOrigin] 1]
    set top    [expr {$bottom + round($row_height * $dbu)}]
    if {$top <= $row_top} {
        lappend band_rows [list $bottom [$row getOrient]]
    }
}
set band_rows [lrange [lsort -integer -decreasing -index 0 -unique $band_rows] 0 1]

set fixed 0
foreach bank $banks {
    set wanted {}
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
                lappend wanted [list [[$iterm getBBox] xCenter] $inst]
            }
        }
    }
    set next [lrepeat [llength $band_rows] 0]
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry pin_x inst
        set cell_width [[$inst getMaster] getWidth]
        set x [expr {(($pin_x - $cell_width / 2) / $site) * $site}]
        set best ""
        for {set index 0} {$index < [llength $band_rows]} {incr index} {
            set start [expr {max($x, [lindex $next $index])}]
            if {$best eq "" || $start - $x < [lindex $best 1] - $x} {
                set best [list $index $start]
            }
        }
        lassign $best index start
        lassign [lindex $band_rows $index] y orient
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        lset next $index [expr {$start + $cell_width}]
        incr fixed
    }
}
puts "global: $fixed read registers fixed under their bank pins"

#------------------------------------------------------------------------------
# Core reset synchronizer
#------------------------------------------------------------------------------

lassign [lindex [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] [$row getOrient]}]] 0] y orient
set x [expr {(round($width / 2 * $dbu) / $site) * $site}]
foreach inst $registers {
    if {![regexp $reset_registers [string map {\\ {}} [$inst getName]]]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "global: [$inst getName] fixed at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

save_stage
