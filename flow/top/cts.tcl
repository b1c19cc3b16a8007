#------------------------------------------------------------------------------
# cts.tcl: clock trees, partition pin balance, setup and hold repair
#------------------------------------------------------------------------------

set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

estimate_parasitics -placement

# The cells' fanout limit of 8 binds the clock nets too. The tree builder
# reads each partition's insertion delay from its timing view and drives
# the partition's clock pin that much earlier than the top's registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# A clock with few registers can be left with no tree at all, which sign-off
# refuses, so a port net that still drives registers gets a buffer by hand.
foreach clock_port $clock_ports {
    set net [[$block findBTerm $clock_port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            incr sinks
        }
    }
    if {$sinks} {
        puts "cts: $clock_port drives $sinks registers without a tree, one buffer inserted"
        insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer \
                      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    }
}

#------------------------------------------------------------------------------
# Constraints on the built tree
#------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it exists, so the SDC
# is read again with the tree marked as built. scan_en is left free, as in
# every later stage that repairs.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]

#------------------------------------------------------------------------------
# Partition clock pins
#------------------------------------------------------------------------------

# Where a partition's registers still come early against the top's port
# registers by more than half the bound, buffers go in front of its clock
# pin, beside the pin, until they do not. The tree builder leaves such a
# pin early when the top's registers of that clock lie far from the port,
# as on ring_clk.
estimate_parasitics -placement
set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set offsets [port_balance]
    set late 0
    foreach clock $clock_ports {
        foreach inst [lsort [dict keys [fiber_boxes]]] {
            set offset [dict get $offsets $clock slow $inst]
            if {$offset > -$port_balance / 2} continue
            set late 1
            set count [expr {max(1, int(-$offset / 0.15))}]
            set box [[[$block findInst $inst] findITerm $clock] getBBox]
            set x [expr {[microns [$box xMin]] - $pin_halo - 4.0}]
            set y [microns [$box yMin]]
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $inst/$clock] \
                              -location [list $x $y] -buffer_name ${inst}_${clock}_delay \
                              -net_name ${inst}_${clock}_delay
                incr added
            }
            puts [format "cts: %s/%s %.3f ns early, %d buffers added" $inst $clock [expr {-$offset}] $count]
        }
    }
    if {!$late} break
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $added buffers in front of partition clock pins"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement
port_balance $stage_output.balance.rpt
report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min

save_stage
