# -----------------------------------------------------------------------------
# eco_final.tcl    Checks, final database and extracted timing of the ECO
# -----------------------------------------------------------------------------

set library_corners {slow fast}

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/scenes.tcl
source flow/common/checks.tcl

read_def $::env(BUILD)/eco_routed.def
set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
read_mode_scenes $modes
reread_mode_scenes $modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# -----------------------------------------------------------------------------
# Routing and antennas
# -----------------------------------------------------------------------------
# The spliced routes are checked with every wire back in place. An antenna
# violation is repaired with diodes beside the cells that it names, every
# other cell locked, and the router then connects them.

detailed_route -check_only -output_drc $::env(BUILD)/eco_check_drc.rpt
if {[file size $::env(BUILD)/eco_check_drc.rpt] > 0} {
    error "eco: the spliced routes break the rules, see $::env(BUILD)/eco_check_drc.rpt"
}
set antenna_nets [check_antennas -report_file $::env(BUILD)/eco_antenna.rpt]
puts "antennas: $antenna_nets violations after the ECO route"
if {$antenna_nets > 0} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        lappend held [list $inst [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    global_route -end_incremental
    foreach entry $held {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    detailed_route -output_drc $::env(BUILD)/eco_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    set antenna_nets [check_antennas -report_file $::env(BUILD)/eco_antenna.rpt]
    puts "antennas: $antenna_nets violations after repair"
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

write_db  $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $::env(BUILD)/6_final.spef
read_spef  $::env(BUILD)/6_final.spef

report_scene_slacks eco_final $::env(BUILD)/slack.txt
set report $::env(BUILD)/eco_timing.rpt
file delete $report
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
