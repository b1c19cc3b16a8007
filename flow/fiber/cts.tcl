#------------------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair
#------------------------------------------------------------------------------

set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

estimate_parasitics -placement

# Left to itself the tree builder aims at about 0.08 ns, which takes a buf_8
# or buf_16 for nearly half the leaves. The registers' clock energy stays
# flat up to about 0.17 ns, so the wider aim saves the leaf buffers' power.
set_max_transition $cts_max_slew -clock_path [all_clocks]

# The cells' fanout limit of 8 binds the clock nets too, so no leaf cluster
# may hold more sinks. A clock port has no such limit of its own, and the
# tree builder can hang a whole level of buffers on it, so the limit is set
# on the design as well. The skew bound keeps the tree builder from spending
# skew on data paths, because the top balances its own registers against
# the mean of this tree.
set_max_fanout $cts_cluster_size [current_design]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# A clock with few registers can be left with no tree at all, which sign-off
# refuses, so a port net that still drives registers gets a buffer by hand.
foreach clock_port $clock_ports {
    set net [[$block findBTerm $clock_port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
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
# is read again with the tree marked as built. The test controls are left
# free, as in every later stage that repairs.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $test_ports]

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Hold into the banks' A_DIN and A_ADDR pins needs a margin, or it fails at
# sign-off by a few picoseconds.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_port_latency $stage_output.latency.rpt
report_worst_slack -max
report_worst_slack -min

save_stage
