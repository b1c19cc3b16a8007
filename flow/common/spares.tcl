#------------------------------------------------------------------------------
# spares.tcl: spare cell clusters for metal-only changes
#------------------------------------------------------------------------------

# Distances here are Manhattan, in database units unless named in microns,
# because a change is routed in rows and columns.

#------------------------------------------------------------------------------
# Cells to cover
#------------------------------------------------------------------------------

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Standard cells that hold logic. Fill, decaps, diodes and the spares
# themselves are left out.
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# The cells of a unit are those named for it, which the registers are, and
# the gates that drive their inputs, which synthesis leaves without a name.
proc spare_unit_cells {patterns} {
    set named {}
    foreach inst [spare_logic_cells] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set named $inst 1
                break
            }
        }
    }
    set cells $named
    foreach inst [dict keys $named] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                set gate [$driver getInst]
                if {[$driver isOutputSignal] && ![[$gate getMaster] isBlock] && [$gate isPlaced]} {
                    dict set cells $gate 1
                }
            }
        }
    }
    dict keys $cells
}

#------------------------------------------------------------------------------
# Target points
#------------------------------------------------------------------------------

# One target for every square of the grid that holds a cell, at the centre
# of the square drawn into the box of its cells. Every cell is then within
# one pitch of a target, and no target falls outside the cells it serves.
proc spare_grid_targets {cells pitch} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [spare_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set squares {}
    foreach x $xs y $ys {
        set square [list [expr {($x - $x0) / $pitch}] [expr {($y - $y0) / $pitch}]]
        if {[dict exists $squares $square]} {
            lassign [dict get $squares $square] left bottom right top
            dict set squares $square [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                                           [expr {max($right, $x)}] [expr {max($top, $y)}]]
        } else {
            dict set squares $square [list $x $y $x $y]
        }
    }
    set targets {}
    foreach square [lsort -dictionary [dict keys $squares]] {
        lassign $square i j
        lassign [dict get $squares $square] left bottom right top
        set x [expr {min(max($x0 + $i * $pitch + $pitch / 2, $left), $right)}]
        set y [expr {min(max($y0 + $j * $pitch + $pitch / 2, $bottom), $top)}]
        lappend targets [list $x $y]
    }
    return $targets
}

proc spare_nearest {x y points} {
    set best ""
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Dense targets over the named units, then sparse ones over every cell
# that lies farther than the sparse pitch from all of them.
proc spare_targets {unit_cells logic_cells dense_pitch sparse_pitch} {
    set targets [spare_grid_targets $unit_cells $dense_pitch]
    set far {}
    foreach inst $logic_cells {
        lassign [spare_center $inst] x y
        if {[spare_nearest $x $y $targets] > $sparse_pitch} {
            lappend far $inst
        }
    }
    if {[llength $far]} {
        lappend targets {*}[spare_grid_targets $far $sparse_pitch]
    }
    return $targets
}

#------------------------------------------------------------------------------
# Free sites
#------------------------------------------------------------------------------

# Free stretches of every row, {row {x0 x1 ...}}, on whole sites, from the
# placed cells, the hard blockages and the halos of macros. Only the parts
# of rows inside the given boxes count, or all of them if none are given.
proc spare_free_sites {boxes} {
    set block [ord::get_db_block]
    set rows  [$block getRows]

    set taken {}
    set row_at {}
    foreach row $rows {
        set box [$row getBBox]
        dict lappend row_at [$box yMin] $row
        dict set taken $row {}
    }

    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set area [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        if {![[$inst getMaster] isBlock] && $halo eq "NULL" && [dict exists $row_at [$box yMin]]} {
            foreach row [dict get $row_at [$box yMin]] {
                dict lappend taken $row [list [$box xMin] [$box xMax]]
            }
        } else {
            lappend obstacles $area
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row $rows {
        set box [$row getBBox]
        foreach area $obstacles {
            lassign $area x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                dict lappend taken $row [list $x0 $x1]
            }
        }
    }

    set free {}
    foreach row $rows {
        set box   [$row getBBox]
        set pitch [$row getSpacing]
        set start [$box xMin]
        set gaps  {}
        set at    $start
        foreach span [lsort -integer -index 0 [dict get $taken $row]] {
            lassign $span x0 x1
            set x0 [expr {min($x0, [$box xMax])}]
            if {$x0 > $at} {
                lappend gaps $at $x0
            }
            set at [expr {max($at, $x1)}]
        }
        if {[$box xMax] > $at} {
            lappend gaps $at [$box xMax]
        }

        set stretches {}
        foreach {x0 x1} $gaps {
            if {[llength $boxes]} {
                set clipped {}
                foreach area $boxes {
                    lassign $area bx0 by0 bx1 by1
                    if {[$box yMin] < $by0 || [$box yMax] > $by1} continue
                    lappend clipped [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}]
                }
            } else {
                set clipped [list $x0 $x1]
            }
            foreach {a b} $clipped {
                set a [expr {$start + (($a - $start + $pitch - 1) / $pitch) * $pitch}]
                set b [expr {$start + (($b - $start) / $pitch) * $pitch}]
                if {$b > $a} {
                    lappend stretches $a $b
                }
            }
        }
        if {[llength $stretches]} {
            dict set free $row $stretches
        }
    }
    return $free
}

#------------------------------------------------------------------------------
# Clusters
#------------------------------------------------------------------------------

# Puts a cell on the free site nearest the target and takes that site out
# of the free map, which the caller holds as spare_free. The cell is placed
# FIRM, so later legalization works around the cluster instead of spreading
# it.
proc spare_place {inst tx ty} {
    upvar #0 spare_free free
    set width [[$inst getMaster] getWidth]

    set order {}
    dict for {row stretches} $free {
        set box [$row getBBox]
        lappend order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ty)}] $row]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy row
        if {$best ne "" && $dy >= $best} break
        set start [[$row getBBox] xMin]
        set pitch [$row getSpacing]
        set index 0
        foreach {a b} [dict get $free $row] {
            if {$b - $a >= $width} {
                set x [expr {$tx - $width / 2}]
                set x [expr {$start + (($x - $start) / $pitch) * $pitch}]
                set x [expr {min(max($x, $a), $b - $width)}]
                set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set found [list $row $index $x]
                }
            }
            incr index 2
        }
    }
    if {$best eq ""} {
        error "spares: no free site for [$inst getName]"
    }

    lassign $found row index x
    set stretches [dict get $free $row]
    lassign [lrange $stretches $index [expr {$index + 1}]] a b
    set parts {}
    if {$x > $a} {
        lappend parts $a $x
    }
    if {$b > $x + $width} {
        lappend parts [expr {$x + $width}] $b
    }
    dict set free $row [lreplace $stretches $index [expr {$index + 1}] {*}$parts]

    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# One cluster: the spare cells, then tie cells for their inputs, each tie
# holding at most tie_fanout pins. Pins named in high_pins are tied high,
# every other input low. Returns the instances.
proc spare_cluster {cluster tx ty cells tie_low tie_high high_pins tie_fanout} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set insts {}
    set low   {}
    set high  {}
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
            lappend insts $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] in $high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
    }
    foreach inst [lsort -command spare_wider $insts] {
        spare_place $inst $tx $ty
    }

    set ties {}
    set tie 0
    foreach {pins tie_master} [list $low $tie_low $high $tie_high] {
        set master [$db findMaster $tie_master]
        set output ""
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                set output [$mterm getName]
            }
        }
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_tie_$tie]
            set net  [odb::dbNet_create $block spare_${cluster}_tie_${tie}_net]
            [$inst findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            spare_place $inst $tx $ty
            lappend ties $inst
            incr tie
        }
    }
    concat $insts $ties
}

proc spare_wider {a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------

# Worst distance in microns from any of the cells to the nearest cluster,
# with the cell that sets it.
proc spare_worst {cells centers} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0
    set where ""
    foreach inst $cells {
        lassign [spare_center $inst] x y
        set distance [spare_nearest $x $y $centers]
        if {$distance > $worst} {
            set worst $distance
            set where [$inst getName]
        }
    }
    list [expr {double($worst) / $dbu}] $where
}

proc spare_cluster_center {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [spare_center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

#------------------------------------------------------------------------------
# Stage
#------------------------------------------------------------------------------

# Places a cluster at every target, inside the boxes if any are given, and
# prints the coverage. The flop's clock and reset are tied like every other
# input, so the clock tree never sees it. Returns the spare instances and
# leaves the centres of the clusters in spare_centers.
proc spare_build {unit_cells logic_cells targets boxes} {
    global spare_free spare_centers spare_cells spare_tie_low spare_tie_high spare_high_pins spare_tie_fanout
    set spare_free [spare_free_sites $boxes]

    set spares  {}
    set centers {}
    set cluster 0
    foreach target $targets {
        set insts [spare_cluster [format %02d $cluster] {*}$target $spare_cells \
                       $spare_tie_low $spare_tie_high $spare_high_pins $spare_tie_fanout]
        lappend centers [spare_cluster_center $insts]
        lappend spares {*}$insts
        incr cluster
    }

    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    set spare_centers $centers
    lassign [spare_worst $unit_cells $centers] unit_worst unit_where
    lassign [spare_worst $logic_cells $centers] logic_worst logic_where
    set cells [expr {$cluster * [tcl::mathop::+ {*}[dict values $spare_cells]]}]
    set level [llength [spare_logic_cells]]
    puts [format "spares: %d clusters, %d cells and %d ties, %.2f%% of %d logic cells" \
              $cluster $cells [expr {[llength $spares] - $cells}] [expr {100.0 * $cells / $level}] $level]
    puts [format "spares: worst distance %.1f um over %d cells of the named units (%s)" \
              $unit_worst [llength $unit_cells] $unit_where]
    puts [format "spares: worst distance %.1f um over %d logic cells (%s)" \
              $logic_worst [llength $logic_cells] $logic_where]
    return $spares
}
