#------------------------------------------------------------------------------
# scan_swap.tcl: top flops replaced by scan flops
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The scan flop has the pins of the plain one plus SCD and SCE, so every
# connection is carried over by pin name. The supply pins of the new flops
# are joined to the grid by global_connect at the end.

set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net on port $scan_enable_port"
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_cells [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_cells [[$inst getMaster] getName]]]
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
if {$plain} {
    error "scan_swap: $plain flops of the top have no scan twin"
}

global_connect

save_stage
