# -----------------------------------------------------------------------------
# pfb_lane.capture.sdc    Scan capture constraints of the filter lane
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

# Capture runs on the tester's 50 ns cycle, the same as shift.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# No case analysis here. scan_en is low at the capture edge and high at the
# shift edges around it, so its own paths to the scan flops and clock gates
# are timed in this mode, with the clock gates on their functional enables.
# scan_mode is static high, and is timed like the other test inputs so that
# its paths through the reset bypass are checked once. The reset bypass then
# carries rst_n straight to every flop, which times its recovery and removal.

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Half the capture cycle on each side of the boundary, as in shift. The
# functional ports face the spine's registers, and scan_in climbs from the
# south edge in 2 ns or less.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_max 25.0
set port_min 0.0

set scan_inputs     [get_ports scan_in*]
set other_inputs    [get_ports {wr_* slot_* cw_* nrg_take nrg_sel inj_en inj_branch* inj_target* inj_mask*}]
set scan_outputs    [get_ports scan_out*]
set other_outputs   [get_ports {res_* chk_* nrg_valid nrg_data* ecc_* inj_hit}]

foreach ports [list $scan_inputs $other_inputs] {
    set_input_delay {*}$outside -max $port_max $ports
    set_input_delay {*}$outside -min $port_min $ports
}

foreach ports [list $scan_outputs $other_outputs] {
    set_output_delay {*}$outside -max $port_max $ports
    set_output_delay {*}$outside -min $port_min $ports
}

# The tester moves rst_n, scan_en and scan_mode up to 20 ns after the clock
# edge, and the top's trees bring them to the lanes, scan_en in up to 9.5 ns
# at the slow corner. These take 35 ns, which leaves the lane 15 ns.
set tester_max 35.0

set tester_inputs   [get_ports {rst_n scan_en scan_mode}]

set_input_delay {*}$outside -max $tester_max $tester_inputs
set_input_delay {*}$outside -min $port_min   $tester_inputs
