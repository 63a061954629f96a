# -----------------------------------------------------------------------------
# place.tcl    Scan stitching and timing-driven global placement
# -----------------------------------------------------------------------------

source flow/lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/capture.tcl

read_db $::env(BUILD)/2_2_pdn.odb
read_sdc $::env(SDC_FUNC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# SRAM output registers
# -----------------------------------------------------------------------------
# The read paths start at the SRAMs' slow clock-to-output, so their capture
# registers are fixed beside the pins before the rest is placed around them.

set capture [place_capture_registers [list $delay_line_master $bank_master] $macro_halo]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# By wire length alone, only to give the flops a place for stitching

global_placement -density $place_density -random_seed $place_seed

write_db  $::env(BUILD)/3_1_place_first.odb
write_def $::env(BUILD)/3_1_place_first.def

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

scan_stitch $scan_chains $scan_strips $scan_sync_pattern scan_in scan_out sg13g2_buf_2

write_db  $::env(BUILD)/3_2_scan.odb
write_def $::env(BUILD)/3_2_scan.def

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design
global_connect

release_capture_registers $capture
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and save
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

check_macros
check_supplies {VDD VSS}
check_constraints

write_db  $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
