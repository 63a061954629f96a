# -----------------------------------------------------------------------------
# pfb_top.func.sdc    Functional mode constraints of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The speed grade sets the core clock: 8.695 ns at 115 MHz, 7.692 ns at
# 130 MHz. Flow and sign-off give it in the environment.
set clk_period $::env(CLK_PERIOD)

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Test mode off: reset synchronizers and clock gates work as in the field.
set_case_analysis 0 [get_ports scan_mode]

# Shift off: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# =============================================================================
# clk
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Samples from the decimator, west edge
set_input_delay  {*}$core -max 3.5  [get_ports smp_*]
set_input_delay  {*}$core -min 0.0  [get_ports smp_*]

# FFT link, east edge
set_input_delay  {*}$core -max 4.35 [get_ports fft_ready]
set_input_delay  {*}$core -min 0.0  [get_ports fft_ready]
set_output_delay {*}$core -max 4.35 [get_ports {fft_valid fft_first fft_data*}]
set_output_delay {*}$core -min 0.0  [get_ports {fft_valid fft_first fft_data*}]

# Alarms, south edge
set_output_delay {*}$core -max 4.8  [get_ports alarm_*]
set_output_delay {*}$core -min 0.0  [get_ports alarm_*]

# Scan chains of the lanes and the core carry no data in this mode, but stay
# timed. A lane expects its scan input 4.35 ns after the clock, like its other
# ports, and the climb from the south edge through a channel to the lane's
# north edge takes up to 2 ns, which leaves the tester 2 ns on either side.
set ring_chain_in  [get_ports {scan_in[19]}]
set ring_chain_out [get_ports {scan_out[19]}]
set core_chain_in  [lmap port [get_ports scan_in*]  { if {$port in $ring_chain_in} continue; set port }]
set core_chain_out [lmap port [get_ports scan_out*] { if {$port in $ring_chain_out} continue; set port }]

set_input_delay  {*}$core -max 2.0  $core_chain_in
set_input_delay  {*}$core -min 0.0  $core_chain_in
set_output_delay {*}$core -max 2.0  $core_chain_out
set_output_delay {*}$core -min 0.0  $core_chain_out

# rst_n reaches only the core's reset synchronizer here, which asserts at once
# and releases two clk edges later. It takes a nominal arrival at the clock
# edge, and the bound of one clk period below replaces the recovery check
# that the arrival would bring.
set_input_delay  {*}$core 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Removal from the raw reset is resynchronized, so it is not timed.
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# ring_clk
# =============================================================================

set ring [at_mean_arrival ring_clk]

# Register ring, south edge
set_input_delay  {*}$ring -max 22.5 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring -max 22.5 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0  [get_ports ring_out_*]

# Scan chain 19, the ring domain's, on the same terms as the others
set_input_delay  {*}$ring -max 2.0  $ring_chain_in
set_input_delay  {*}$ring -min 0.0  $ring_chain_in
set_output_delay {*}$ring -max 2.0  $ring_chain_out
set_output_delay {*}$ring -min 0.0  $ring_chain_out

# ring_rst_n reaches only the ring's reset synchronizer. Nominal arrival, and
# a bound of one ring_clk period in place of recovery.
set_input_delay  {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal from the raw ring reset is resynchronized, so it is not timed.
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================
# The clocks are unrelated. The core takes a ring request's payload two clk
# edges after the synchronized request rises, and the ring takes the response
# two ring_clk edges after the synchronized acknowledge, so every path between
# the domains is bounded to one clk period, clock latency aside. Hold between
# unrelated clocks has no meaning.

# Requests and their payload: one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge, response data and the core reset seen by the ring: one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from ring_clk to the unrelated clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from clk to the unrelated ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
