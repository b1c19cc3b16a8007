#------------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# The scan flop has the pins of the plain one plus SCD and SCE, so every
# connection is carried over by pin name. Returns the number of sequential
# cells left without a scan twin.
proc scan_swap {cells enable_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set scan_enable [$block findNet $enable_port]
    if {$scan_enable eq "NULL"} {
        error "scan_swap: no net on port $enable_port"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    set swapped 0
    foreach inst $flops {
        set name   [$inst getName]
        set master [$db findMaster [dict get $cells [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_enable
        incr swapped
    }

    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
            && ![string match sg13g2_slgcp* [$master getName]] && ![$master isBlock]} {
            puts "scan_swap: left as it is: [$inst getName] ([$master getName])"
            incr plain
        }
    }
    puts "scan_swap: $swapped flops swapped, $plain sequential cells without a scan twin"
    return $plain
}

#------------------------------------------------------------------------------
# Clock of each scan flop
#------------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# A synchronizer's first stage takes its data from another clock or from a
# constant (reset synchronizer), through at most a few buffers or inverters,
# which synthesis puts in front of a register reset to one. A chain must not
# end there, or the stage drives the scan output port beside its second
# stage.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return 0
        }
        set master [$source getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            return 1
        }
        if {[$master isSequential] && ![$master isBlock]} {
            set source_clock [$source findITerm CLK]
            return [expr {$source_clock ne "NULL" && [clock_port [$source_clock getNet]] ne $clock}]
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

# Strips of strip_width microns run west to east, and each chain snakes up
# and down through them, so it starts at the west edge and ends at the east.
# chains lists {index clock} pairs, one chain for each clock.
proc scan_stitch {chains strip_width} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Chain order
    set strip [expr {round($strip_width * $dbu)}]
    foreach {chain clock} $chains {
        set members($chain) {}
    }

    set unchained 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set chain ""
        foreach {index name} $chains {
            if {$name eq $clock} {
                set chain $index
            }
        }
        if {$chain eq ""} {
            puts "scan_stitch: [$inst getName] has no chain clock ($clock)"
            incr unchained
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set rank   [expr {$column % 2 ? -$y : $y}]
        lappend members($chain) [list $column $rank [$inst getName] $inst]
    }
    if {$unchained} {
        error "scan_stitch: $unchained scan flops on no chain clock"
    }

    foreach {chain clock} $chains {
        set order [lsort -integer -index 1 $members($chain)]
        set order [lsort -integer -index 0 $order]
        set flops [lmap entry $order {lindex $entry 3}]
        if {[llength $flops] < 2} {
            error "scan_stitch: chain $chain has [llength $flops] flops"
        }

        # Synchronizer at the end
        set last [lindex $flops end]
        if {[first_stage $last $clock]} {
            puts "scan_stitch: chain $chain would end on [$last getName], a synchronizer's first stage; swapped with the flop before it"
            set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
            set last [lindex $flops end]
        }

        # Chain nets
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set input_net [$scan_in getNet]
        if {$input_net eq "NULL"} {
            set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $input_net
        }

        set previous $input_net
        foreach flop $flops {
            set scan_data [$flop findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                $output connect $previous
            }
        }

        # The RTL ties scan_out low, through a port buffer. The chain's last
        # flop takes the tie's place at the buffer, or at the port itself.
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set driver_inst [$driver getInst]
        if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
            $scan_out disconnect
            $scan_out connect $previous
        } else {
            set buffer_input [$driver_inst findITerm A]
            $buffer_input disconnect
            $buffer_input connect $previous
        }
        puts [format "scan_stitch: chain %d on %s: %d flops, scan_in\[%d\] to scan_out\[%d\], last %s" \
                  $chain $clock [llength $flops] $chain $chain [$last getName]]
    }

    # Leftover ties
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            puts "scan_stitch: removed the unused tie [$inst getName]"
            odb::dbInst_destroy $inst
        }
    }
}
