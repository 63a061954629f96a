# -----------------------------------------------------------------------------
# pfb_top.shift.sdc    Scan shift mode constraints of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The crossings keep the functional bound of the speed grade's period.
set clk_period $::env(CLK_PERIOD)

create_clock -name clk      -period 50.0  [get_ports clk]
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

# Test mode on: resets come straight from the pins and clock gates stay open.
set_case_analysis 1 [get_ports scan_mode]

# Shift on: every scan flop takes the previous flop of its chain.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Ports: drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# =============================================================================
# clk
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Functional ports keep their budgets; the shift clock only relaxes them.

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

# Scan chains of the lanes and the core, from and to the tester. A lane takes
# half the shift period inside its boundary; the tester keeps 20 ns and the
# wires through the channels the rest.
set ring_chain_in  [get_ports {scan_in[19]}]
set ring_chain_out [get_ports {scan_out[19]}]
set core_chain_in  [lmap port [get_ports scan_in*]  { if {$port in $ring_chain_in} continue; set port }]
set core_chain_out [lmap port [get_ports scan_out*] { if {$port in $ring_chain_out} continue; set port }]

set_input_delay  {*}$core -max 20.0 $core_chain_in
set_input_delay  {*}$core -min 0.0  $core_chain_in
set_output_delay {*}$core -max 20.0 $core_chain_out
set_output_delay {*}$core -min 0.0  $core_chain_out

# In test mode rst_n bypasses the synchronizers and reaches every core and
# lane register. The tester moves it only with clk stopped: a nominal arrival
# at the clock edge, and a bound of half a shift period in place of recovery.
set_input_delay  {*}$core 0.0 [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal from rst_n is not timed: the tester releases it with clk stopped.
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

# Scan chain 19, the ring domain's
set_input_delay  {*}$ring -max 20.0 $ring_chain_in
set_input_delay  {*}$ring -min 0.0  $ring_chain_in
set_output_delay {*}$ring -max 20.0 $ring_chain_out
set_output_delay {*}$ring -min 0.0  $ring_chain_out

# In test mode ring_rst_n reaches every ring register directly. The tester
# moves it only with ring_clk stopped: nominal arrival, half a shift period.
set_input_delay  {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal from ring_rst_n is not timed: the tester releases it with ring_clk stopped.
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================
# No chain crosses between the clocks, and shift leaves the functional
# crossings in place. They keep the functional mode's bound of one clk period
# (the speed grade's), clock latency aside, and no hold check, since the clocks stay
# unrelated.

# Ring to core: the functional bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the functional bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from ring_clk to the unrelated clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from clk to the unrelated ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
