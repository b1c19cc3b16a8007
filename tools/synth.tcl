#------------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
#------------------------------------------------------------------------------

# Options, or the environment variables beside them
set options {
    top        SYNTH_TOP        {}
    files      SYNTH_FILES      {}
    sdc        SYNTH_SDC        {}
    out        SYNTH_OUT        {}
    parameter  SYNTH_PARAMETERS {}
    blackbox   SYNTH_BLACKBOXES {}
    box_lef    SYNTH_BOX_LEFS   {}
    box_lib    SYNTH_BOX_LIBS   {}
    period     SYNTH_PERIOD     {}
    threads    SYNTH_THREADS    8
}
foreach {name variable default} $options {
    set setting($name) $default
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set setting($name) $::env($variable)
    }
}
set given {}
foreach {flag value} $argv {
    set name [string trimleft $flag -]
    if {![info exists setting($name)]} {
        error "synth.tcl: unknown option $flag"
    }
    if {$name in $given} {
        lappend setting($name) $value
    } else {
        set setting($name) $value
        lappend given $name
    }
}
foreach name {top files out} {
    if {$setting($name) eq ""} {
        error "synth.tcl: -$name is required"
    }
}
set top $setting(top)
set out $setting(out)

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The flow platform's views, which layout and sign-off read too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $setting(threads)

# Standard cells first: the first Liberty sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $setting(box_lib) {
    if {[file exists $lib]} {
        read_liberty $lib
    }
}
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib

# The technology LEF gives the wire estimate. Without it the library's wire
# load model more than doubles the cell count of a large block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/$sram.lef
foreach lef $setting(box_lef) {
    if {[file exists $lef]} {
        read_lef -library $lef
    }
}

#------------------------------------------------------------------------------
# Cells kept out
#------------------------------------------------------------------------------

# Clock gates come only from the clock_gate wrapper, and scan flops only from
# the scan swap in layout, so neither may be inferred here.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sighold
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_antennanp
    sg13g2_lgcp_1
    sg13g2_sdf*
}

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------

set sources {}
foreach list $setting(files) {
    set channel [open $list r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        lappend sources $line
    }
    close $channel
}

set rtl_options [list -top $top]
foreach assignment $setting(parameter) {
    lappend rtl_options -parameter $assignment
}
foreach box $setting(blackbox) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

#------------------------------------------------------------------------------
# Register handling
#------------------------------------------------------------------------------

# Every register of the RTL keeps its cell and its polarity, so the sign-off
# register check and eqcheck can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

#------------------------------------------------------------------------------
# Constraints and synthesis
#------------------------------------------------------------------------------

if {$setting(sdc) ne ""} {
    read_sdc -read_dir /opt/signoff $setting(sdc)
}

# A period given here stands for every clock of the SDC during synthesis
# only, so the adders are built faster than the 8 ns clock needs and the
# layout keeps some margin. Reports still time against the SDC.
if {$setting(period) ne ""} {
    synthesize -period $setting(period)
} else {
    synthesize
}

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

file mkdir $out
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_results
report_design_area
