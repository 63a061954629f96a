# -----------------------------------------------------------------------------
# route_global.tcl    Global route, repair and antennas of the lane
# -----------------------------------------------------------------------------

set library_corners {slow fast}

source flow/lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/scenes.tcl
source flow/common/clock_trunk.tcl
source flow/common/hold.tcl
source flow/common/fences.tcl

read_db $::env(BUILD)/4_cts.odb
set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
read_mode_scenes $modes
reread_mode_scenes $modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route -congestion_report_file $::env(BUILD)/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scene_slacks 5_1_groute_first $::env(BUILD)/slack.txt

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
hold_fenced_registers 1
repair_design
repair_timing -setup -setup_margin $groute_setup_margin -skip_pin_swap
hold_fenced_registers 0
repair_timing -hold -hold_margin $groute_hold_margin -setup_margin $groute_setup_margin
pad_hold_ends $groute_hold_margin $hold_pad_cell $hold_pad_reserve $hold_pad_rounds
pad_macro_hold_ends [list $delay_line_master $bank_master] $groute_sram_hold_margin \
    $hold_pad_cell $hold_pad_reserve $hold_pad_rounds
detailed_placement
assign_trunk_rule clk $trunk_rule
global_route -end_incremental -congestion_report_file $::env(BUILD)/5_1_congestion_repair.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
set antenna_nets [check_antennas -report_file $::env(BUILD)/5_1_antenna.rpt]
puts "antennas: $antenna_nets violations left on global routes"

# -----------------------------------------------------------------------------
# Reports and save
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scene_slacks 5_1_groute $::env(BUILD)/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(BUILD)/5_1_groute.guide
write_db     $::env(BUILD)/5_1_groute.odb
write_def    $::env(BUILD)/5_1_groute.def
