#------------------------------------------------------------------------------
# eco.tcl: metal-only changes on the spare cells
#------------------------------------------------------------------------------

# A change takes spare cells off their tie cells and wires them to nets that
# carry the terms it needs. It adds, removes and moves no cell, and routes
# only the nets it touched, on the layers of eco_layers.

set eco_max_fanout 8
set eco_touched    [dict create]
set eco_used       {}

proc eco_dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# A touched net is routed again, so its wire must lie on the change's layers.
proc eco_touch {net} {
    global eco_touched eco_layers
    foreach layer [eco_wire_layers $net] {
        if {$layer ni $eco_layers} {
            error "eco: [$net getName] has wire on $layer"
        }
    }
    dict set eco_touched [$net getName] $net
}

proc eco_plain {name} {
    string map {\\ {}} $name
}

#------------------------------------------------------------------------------
# Nets
#------------------------------------------------------------------------------

# Routing layers that a net's wire uses, and the number of its loads
proc eco_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    dict keys $layers
}

proc eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            incr count
        }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# A net may take more loads if it stays within the fanout limit, and its
# wire stays on layers that the change may touch, because a net that gains
# a branch is routed again.
proc eco_net_takes {net extra} {
    global eco_max_fanout eco_layers
    if {[eco_loads $net] + $extra > $eco_max_fanout} {
        return 0
    }
    foreach layer [eco_wire_layers $net] {
        if {$layer ni $eco_layers} {
            return 0
        }
    }
    return 1
}

#------------------------------------------------------------------------------
# Terms
#------------------------------------------------------------------------------

# The table of terms lists, for each term and polarity, the nets that carry
# it, as the netlist search found them.
proc eco_read_terms {file} {
    global eco_terms
    set eco_terms {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] term polarity net
        dict lappend eco_terms "$term $polarity" [string map {\\ {}} $net]
    }
    close $channel
}

# The net of a term with the fewest loads that can take uses more
proc eco_term {term polarity {uses 1}} {
    global eco_terms
    if {![dict exists $eco_terms "$term $polarity"]} {
        error "eco: no net carries $term ($polarity)"
    }
    set best ""
    foreach name [dict get $eco_terms "$term $polarity"] {
        set net [eco_net $name]
        if {![eco_net_takes $net $uses]} continue
        if {$best eq "" || [eco_loads $net] < [eco_loads $best]} {
            set best $net
        }
    }
    if {$best eq ""} {
        error "eco: every net of $term ($polarity) is full or routed above the change's layers"
    }
    puts [format "eco: term %-18s %-8s net %-36s loads %d" $term $polarity [$best getName] [eco_loads $best]]
    return $best
}

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while none of its outputs is connected.
proc eco_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc eco_spares {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] && [eco_spare_free $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# The free spare of a kind nearest a point, in database units
proc eco_take {kind x y} {
    global eco_used
    set best ""
    foreach inst [eco_spares $kind] {
        if {[$inst getName] in $eco_used} continue
        lassign [eco_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    lappend eco_used [$best getName]
    puts [format "eco: spare %-22s at %8.1f %8.1f um, %6.1f um from the anchor" [$best getName] \
              {*}[lmap value [eco_center $best] {expr {double($value) / [eco_dbu]}}] \
              [expr {double($best_distance) / [eco_dbu]}]]
    return $best
}

#------------------------------------------------------------------------------
# Connections
#------------------------------------------------------------------------------

# Moves an input pin off its net (a tie, as a rule) onto another net
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    # Spares and their tie nets were kept from repairs by dont_touch.
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    eco_touch $net
}

# Gives an output pin a new net of the given name
proc eco_drive {inst pin name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $block $name]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    eco_touch $net
    return $net
}

# A gate of the change: a spare of the kind near the anchor, its inputs
# wired as given in pin net pairs, and its output on a new net.
proc eco_gate {kind x y output name args} {
    set inst [eco_take $kind $x $y]
    foreach {pin net} $args {
        eco_connect $inst $pin $net
    }
    eco_drive $inst $output $name
}

#------------------------------------------------------------------------------
# Registers, clock and reset
#------------------------------------------------------------------------------

# The register of the RTL's name, as synthesis named its flop
proc eco_register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [eco_plain [$inst getName]]
        if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc eco_register_input {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco_net_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [eco_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
}

proc eco_nearest_sink {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [eco_center [$iterm getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The net on a pin of the registers that match a pattern, which can take
# one more load, nearest the anchor
proc eco_pin_net {pattern pin anchor} {
    lassign $anchor x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [eco_plain [$inst getName]]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![eco_net_takes $net 1]} continue
        set distance [eco_nearest_sink $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net on $pattern/$pin can take a load"
    }
    puts [format "eco: %-8s net %-30s loads %d, %.1f um from the anchor" $pin [$best getName] \
              [eco_loads $best] [expr {double($best_distance) / [eco_dbu]}]]
    return $best
}

# A leaf of the clock's tree, first among those of the pattern's registers
proc eco_leaf {pattern clock anchor} {
    if {![catch {eco_pin_net $pattern CLK $anchor} net] && [string match *$clock* [$net getName]]} {
        return $net
    }
    lassign $anchor x y
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]] || ![eco_net_takes $net 1]} continue
        set distance [eco_nearest_sink $net $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $clock can take a load"
    }
    puts [format "eco: CLK      net %-30s loads %d, %.1f um from the anchor" [$best getName] \
              [eco_loads $best] [expr {double($best_distance) / [eco_dbu]}]]
    return $best
}

# The tie-high net of a spare's own cluster
proc eco_tie_high {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    foreach tie [[ord::get_db_block] getInsts] {
        if {[string match spare_${cluster}_tie_* [$tie getName]] && [string match *tiehi* [[$tie getMaster] getName]]} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    error "eco: cluster $cluster has no tie-high net"
}

#------------------------------------------------------------------------------
# Ring node pieces
#------------------------------------------------------------------------------

# A flop of the ring node: the spare nearest a ring_clk leaf that can take
# one more load, joined to that leaf and to the reset net of the node's own
# registers, with its output on a net of the given name.
proc eco_ring_flop {anchor name} {
    set clock_net [eco_leaf u_ring_node.* ring_clk $anchor]
    set reset_net [eco_pin_net u_ring_node.* RESET_B $anchor]
    set flop      [eco_take dfrbp {*}[eco_net_center $clock_net]]
    eco_drive $flop Q $name
    eco_connect $flop CLK $clock_net
    eco_connect $flop RESET_B $reset_net
    return $flop
}

# ORs a term into a register's input through a spare multiplexer, whose
# other data input goes to its cluster's tie-high net.
proc eco_or_into {register pin term anchor name} {
    set input [eco_register_input $register $pin]
    set mux   [eco_take mux2 {*}$anchor]
    eco_connect $mux A0 $input
    eco_connect $mux A1 [eco_tie_high $mux]
    eco_connect $mux S $term
    eco_connect $register $pin [eco_drive $mux X $name]
}

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

# Only the touched nets are routed again, on the change's layers. The router
# still moves a neighbour's wire to make way, dont_touch or not, and a moved
# via stack can take its Metal5 or Via4 along. So every other net with wire
# above the change's layers near a used spare is held FIXED for the route.
# Antenna faults are cured with metal alone, because a diode is a new cell.
proc eco_route {output {reach 20.0}} {
    global eco_touched eco_route_layers eco_used eco_layers

    set nets {}
    foreach net [dict values $eco_touched] {
        lappend nets [get_nets [$net getName]]
    }
    set_net_routing -layers $eco_route_layers $nets

    set block  [ord::get_db_block]
    set margin [expr {round($reach * [eco_dbu])}]
    set areas  {}
    foreach name $eco_used {
        set box [[$block findInst $name] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set held {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    foreach net [$block getNets] {
        if {[dict exists $eco_touched [$net getName]] || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        set near 0
        while {!$near && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[[$shape getTechVia] getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $eco_layers} continue
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    set near 1
                    break
                }
            }
        }
        if {$near && [$net getWireType] eq "ROUTED"} {
            $net setWireType FIXED
            lappend held $net
        }
    }
    puts "eco: [llength $held] nets with wire above [lindex $eco_layers end] near the spares held"

    global_route -end_incremental
    detailed_route -output_drc $output.drc.rpt -verbose 1 -bridge_antennas
    foreach net $held {
        $net setWireType ROUTED
    }
    puts "eco: [dict size $eco_touched] nets routed again"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

# Both checks at the new flop's input, at the stage's one corner. The
# design's own slacks come from the level's timing runs on every corner.
proc eco_report_timing {flag rc_rules} {
    extract_parasitics -ext_model_file $rc_rules
    set input [get_pins -of_objects [get_cells [$flag getName]] -filter "direction == input && name == D"]
    foreach kind {max min} {
        report_checks -path_delay $kind -to $input -format end
        puts [format "eco: %s slack at %s/D %.3f ns" $kind [$flag getName] \
                  [get_property [lindex [find_timing_paths -path_delay $kind -to $input] 0] slack]]
    }
}

proc eco_report {file} {
    global eco_used eco_touched
    set channel [open $file w]
    foreach name $eco_used {
        set inst [[ord::get_db_block] findInst $name]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK RESET}} {
                lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
            }
        }
        puts $channel "used $name [join $pins { }]"
    }
    foreach name [lsort [dict keys $eco_touched]] {
        set net [dict get $eco_touched $name]
        puts $channel [format "net %s loads %d layers %s" $name [eco_loads $net] [join [eco_wire_layers $net] ,]]
    }
    foreach kind {nand2 nor2 inv mux2 xor2 buf dfrbp} {
        set left [llength [eco_spares $kind]]
        puts $channel "left $kind $left"
        puts "eco: $left free spare $kind cells left"
    }
    close $channel
}
