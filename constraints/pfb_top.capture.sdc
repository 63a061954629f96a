# -----------------------------------------------------------------------------
# pfb_top.capture.sdc    Scan capture mode constraints of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Capture runs on the tester's 50 ns cycle, the same as shift. A capture
# cycle pulses clk or ring_clk once, never both (see the crossings below).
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

# No case analysis here. scan_en is low at the capture edge and high at the
# shift edges around it, so its own paths to the scan flops and clock gates
# are timed in this mode, with the clock gates on their functional enables.
# scan_mode is static high, and is timed like the other tester inputs so that
# its paths through the reset bypass are checked once. The bypass carries
# both resets straight to every flop, which times their recovery and removal.

# =============================================================================
# Ports: drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# =============================================================================
# Tester timing
# =============================================================================
# The tester changes every input 5 to 20 ns after the rising edge at the
# clock pins and strobes the outputs 35 ns after it. Every register's clock,
# the lanes' included, arrives within 2.7 ns of the pin, so against the mean
# arrival an input delay of 0 to 20 ns and an output delay of 20 ns are on
# the safe side of the tester.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set tester_max 20.0
set tester_min 0.0

# =============================================================================
# clk
# =============================================================================

# Samples from the decimator, west edge
set_input_delay  {*}$core -max $tester_max [get_ports smp_*]
set_input_delay  {*}$core -min $tester_min [get_ports smp_*]

# FFT link, east edge
set_input_delay  {*}$core -max $tester_max [get_ports fft_ready]
set_input_delay  {*}$core -min $tester_min [get_ports fft_ready]
set_output_delay {*}$core -max $tester_max [get_ports {fft_valid fft_first fft_data*}]
set_output_delay {*}$core -min $tester_min [get_ports {fft_valid fft_first fft_data*}]

# Alarms, south edge
set_output_delay {*}$core -max $tester_max [get_ports alarm_*]
set_output_delay {*}$core -min $tester_min [get_ports alarm_*]

# Scan chains of the lanes and the core
set ring_chain_in  [get_ports {scan_in[19]}]
set ring_chain_out [get_ports {scan_out[19]}]
set core_chain_in  [lmap port [get_ports scan_in*]  { if {$port in $ring_chain_in} continue; set port }]
set core_chain_out [lmap port [get_ports scan_out*] { if {$port in $ring_chain_out} continue; set port }]

set_input_delay  {*}$core -max $tester_max $core_chain_in
set_input_delay  {*}$core -min $tester_min $core_chain_in
set_output_delay {*}$core -max $tester_max $core_chain_out
set_output_delay {*}$core -min $tester_min $core_chain_out

# =============================================================================
# ring_clk
# =============================================================================

# Register ring, south edge
set_input_delay  {*}$ring -max $tester_max [get_ports ring_in_*]
set_input_delay  {*}$ring -min $tester_min [get_ports ring_in_*]
set_output_delay {*}$ring -max $tester_max [get_ports ring_out_*]
set_output_delay {*}$ring -min $tester_min [get_ports ring_out_*]

# Scan chain 19, the ring domain's
set_input_delay  {*}$ring -max $tester_max $ring_chain_in
set_input_delay  {*}$ring -min $tester_min $ring_chain_in
set_output_delay {*}$ring -max $tester_max $ring_chain_out
set_output_delay {*}$ring -min $tester_min $ring_chain_out

# =============================================================================
# Resets and test ports, both clocks
# =============================================================================
# Each of these reaches registers of both domains: rst_n the ring's core-down
# flops, ring_rst_n the core's commit flop, and scan_en and scan_mode every
# register. Each is timed against the clock of the register it reaches.

set tester_inputs [get_ports {rst_n ring_rst_n scan_en scan_mode}]

set_input_delay  {*}$core -max $tester_max $tester_inputs
set_input_delay  {*}$core -min $tester_min $tester_inputs
set_input_delay  {*}$ring -max $tester_max $tester_inputs -add_delay
set_input_delay  {*}$ring -min $tester_min $tester_inputs -add_delay

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================
# A capture cycle pulses one clock, so a path between the domains is launched
# at the last shift edge and captured one tester cycle later, while its
# launching domain holds. Both clocks pulse together only at shift edges,
# where every flop takes its scan input and no chain crosses. The bound is
# the cycle less 5 ns, clock latency aside, which covers the offset between
# the two trees (under 2 ns) and the setup time. It also bounds the tester
# inputs above at the registers of their other clock, since both delays count
# from the same tester edge. The two trees are not balanced against each
# other, so hold between them is not timed.

# Ring to core: the tester cycle less 5 ns.
set_max_delay 45.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the tester cycle less 5 ns.
set_max_delay 45.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from ring_clk to clk: ring_clk never pulses in a clk capture cycle.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from clk to ring_clk: clk never pulses in a ring_clk capture cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
