#------------------------------------------------------------------------------
# das_fiber.sdc: fiber partition constraints, func and shift modes
#------------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode func
}
if {$mode ni {func shift}} {
    error "das_fiber.sdc: unknown mode '$mode' (func or shift)"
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

# Hold scan_en and test_mode for the mode, because both are static while it
# lasts. Shift opens every clock gate and parks the banks, func runs the chains
# as plain flops.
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

#------------------------------------------------------------------------------
# Core interface (clk)
#------------------------------------------------------------------------------

set core_inputs  [get_ports {smp_valid smp_pulse smp_iq[*]}]
set core_outputs [get_ports {res_valid res_pulse res_phase[*]}]

# A result may be held 0.1 ns less than the mean arrival outside: the top's
# capture registers stand up to about 0.12 ns after the partition's mean
# (Fiber Partition Layout, section 6.3).
set core_outside [at_mean_arrival clk]
set_input_delay  {*}$core_outside -max 4.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.5 $core_outputs
set_output_delay {*}$core_outside -min -0.1 $core_outputs

# Chain 0 shifts on clk. In func mode its ports keep the budgets of the
# samples and results, in shift mode half the 40 ns shift period, as the
# ring ports. A scan input may change 0.1 ns before the mean arrival, as the
# die's scan pins reach the partition through buffers alone (Fiber Partition
# Layout, section 6.3).
set chain0_in  [get_ports {scan_in[0]}]
set chain0_out [get_ports {scan_out[0]}]
set chain0_max [expr {$mode eq "shift" ? {20.0 20.0} : {4.0 4.5}}]
set_input_delay  {*}$core_outside -max [lindex $chain0_max 0] $chain0_in
set_input_delay  {*}$core_outside -min -0.1 $chain0_in
set_output_delay {*}$core_outside -max [lindex $chain0_max 1] $chain0_out
set_output_delay {*}$core_outside -min 0.0 $chain0_out

#------------------------------------------------------------------------------
# Ring interface (ring_clk)
#------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame scan_in[1]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[1]}]

set ring_outside [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_input_delay  {*}$ring_outside -min -0.1 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and reach only the reset
# synchronizers, so they are bounded from the pin, one core period, with no
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

#------------------------------------------------------------------------------
# Crossings between clk and ring_clk
#------------------------------------------------------------------------------

# Configuration moves to clk under a toggle handshake and the toggle passes a
# two-flop synchronizer, so each crossing only needs its delay bounded to one
# core period. Hold has no meaning between asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
