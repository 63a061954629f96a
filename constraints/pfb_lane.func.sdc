# -----------------------------------------------------------------------------
# pfb_lane.func.sdc    Functional-mode constraints of the filter lane
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

# The speed grade sets the core clock: 8.695 ns at 115 MHz, 7.692 ns at
# 130 MHz. Flow and sign-off give it in the environment.
set clk_period $::env(CLK_PERIOD)

create_clock -name clk -period $clk_period [get_ports clk]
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

# Scan shift is off outside test. The shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]

# Scan mode is static and low outside test, which frees the clock gates and
# the resets.
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port is registered within 50 um of its pin, inside the lane and in
# the spine above it, so a boundary path is one clock-to-output (0.41 ns at
# the slow corner into 15 fF), under 100 um of wire and one setup (0.36 ns).
# Each level takes half the period, rounded up to 0.05 ns: 4.35 ns at 115 MHz
# and 3.85 ns at 130 MHz. Inputs arrive that long after the mean clock at the
# lane's registers, which covers the spine's launch, its wire and the offset
# between the two trees with some 3 ns to spare. Outputs must reach the pin
# that long before the spine captures them.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_max [expr {ceil($clk_period * 20.0) / 40.0}]
set port_min 0.0

set reset_input     [get_ports rst_n]
set sample_inputs   [get_ports {wr_valid wr_addr* wr_data*}]
set slot_inputs     [get_ports {slot_valid* slot_branch* slot_frame* slot_role*}]
set bank_inputs     [get_ports {cw_valid cw_addr* cw_data*}]
set energy_inputs   [get_ports {nrg_take nrg_sel}]
set inject_inputs   [get_ports {inj_en inj_branch* inj_target* inj_mask*}]
set test_inputs     [get_ports {scan_en scan_mode scan_in*}]

set result_outputs  [get_ports {res_valid* res_data* res_branch* res_role* res_frame*}]
set check_outputs   [get_ports {chk_valid* chk_data*}]
set energy_outputs  [get_ports {nrg_valid nrg_data*}]
set status_outputs  [get_ports {ecc_corrected* ecc_uncorrected* inj_hit}]
set test_outputs    [get_ports {scan_out*}]

foreach ports [list $reset_input $sample_inputs $slot_inputs $bank_inputs \
                    $energy_inputs $inject_inputs $test_inputs] {
    set_input_delay {*}$outside -max $port_max $ports
    set_input_delay {*}$outside -min $port_min $ports
}

foreach ports [list $result_outputs $check_outputs $energy_outputs \
                    $status_outputs $test_outputs] {
    set_output_delay {*}$outside -max $port_max $ports
    set_output_delay {*}$outside -min $port_min $ports
}
