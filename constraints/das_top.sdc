#------------------------------------------------------------------------------
# das_top.sdc: top-level constraints, func and shift modes
#------------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode ni {func shift}} {
    error "das_top.sdc: unknown mode '$mode' (func or shift)"
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

set core_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
set ring_period 40.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#------------------------------------------------------------------------------
# Test controls
#------------------------------------------------------------------------------

# Hold scan_en and test_mode for the whole mode, because the tester keeps both
# static while it lasts. Shift opens every clock gate and parks the banks.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

#------------------------------------------------------------------------------
# Port environment
#------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports take the share of their chain's clock period that the
# functional ports of that clock have, since no budget is locked for them.
set scan_share 0.4

#------------------------------------------------------------------------------
# Core interface (clk)
#------------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

# samples
set sample_inputs [get_ports {smp*}]
set_input_delay  {*}$core_outside -max 3.2 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs

# raw-sample bus
set_input_delay  {*}$core_outside -max 4.0 [get_ports {raw_in[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {raw_in[*]}]
set_output_delay {*}$core_outside -max 4.4 [get_ports {raw_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {raw_out[*]}]

# results
set result_outputs [get_ports {res*}]
set_output_delay {*}$core_outside -max 3.2 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# scan chains 0, 2, 4, 6 and 8
set core_scan_inputs  [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set core_scan_delay   [expr {$scan_share * $core_period}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0              $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0              $core_scan_outputs

#------------------------------------------------------------------------------
# Ring interface (ring_clk)
#------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# register ring
set_input_delay  {*}$ring_outside -max 16.0 [get_ports {ring_in_*}]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0.0  [get_ports {ring_out_*}]

# scan chains 1, 3, 5, 7 and 9
set ring_scan_inputs  [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set ring_scan_delay   [expr {$scan_share * $ring_period}]
set_input_delay  {*}$ring_outside -max $ring_scan_delay $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0.0              $ring_scan_inputs
set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0              $ring_scan_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and reach only reset
# synchronizers, the top's own and one in each partition. Their delay from
# the pin is bounded to one core period, and they have no hold check. In
# shift mode test_mode takes them past the synchronizers to every register
# of the die, which the tester allows one shift period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

#------------------------------------------------------------------------------
# Crossings between clk and ring_clk
#------------------------------------------------------------------------------

# The top node hands the reference windows to clk under a four-phase
# handshake whose request and acknowledge pass two-flop synchronizers, and the
# held data is stable until acknowledged. Each crossing is bounded to one core
# period, and hold has no meaning between the asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
