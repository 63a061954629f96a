# -----------------------------------------------------------------------------
# final.tcl    Fill, final database and extracted timing of the top
# -----------------------------------------------------------------------------

set library_corners {slow fast}

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/scenes.tcl
source flow/common/checks.tcl

read_db $::env(BUILD)/5_3_eco.odb
set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
read_mode_scenes $modes
reread_mode_scenes $modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.

write_db  $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The lanes are timed by their views, so the top's SPEF stops at their pins.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(BUILD)/6_final.spef
read_spef  $::env(BUILD)/6_final.spef

report_scene_slacks 6_final $::env(BUILD)/slack.txt

set report $::env(BUILD)/6_final_timing.rpt
file delete $report
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded >> $report
    report_clock_latency -scenes $name >> $report
    report_clock_skew -scenes $name >> $report
    set channel [open $report a]
    foreach pin [get_pins $lane_pattern/clk] {
        with_output_to_variable arrival {report_arrival -scene $name $pin}
        puts $channel "lane clock pin [get_full_name $pin], $name: [lindex [split $arrival \n] 0]"
    }
    close $channel
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
