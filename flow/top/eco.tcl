# -----------------------------------------------------------------------------
# eco.tcl    Repair of the routed top on its extracted wires
# -----------------------------------------------------------------------------
# Global routes read the spine's long nets lighter than the routed wires do,
# so sign-off found weak drivers there that the repairs had passed. This stage
# times the routed top on its own extraction, with sign-off's capacitance
# factors at each corner, repairs slew, load, setup and hold, and routes again
# only the nets whose pins changed or moved.

set library_corners {slow fast}

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/scenes.tcl
source flow/common/hold.tcl
source flow/common/handoff.tcl
source flow/top/clock.tcl

read_db $::env(BUILD)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Extracted wires by corner
# -----------------------------------------------------------------------------

set spef_stem $::env(BUILD)/5_3_eco_wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef ${spef_stem}_nominal.spef
write_corner_spefs ${spef_stem}_nominal.spef $spef_stem $wire_capacitance_factors

set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
foreach corner $library_corners {
    read_spef -name $corner ${spef_stem}_$corner.spef
}
foreach {mode sdc} $modes {
    foreach corner $library_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
    }
}
reread_mode_scenes $modes
report_scene_slacks 5_3_eco_first $::env(BUILD)/slack.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Each net's pins and their cells' places are noted first, so that only the
# nets that repair touched lose their wires.

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

remove_fillers
global_route -start_incremental

# Both modes hold scan_en and scan_mode constant, so the timer gives their
# nets no slew, while sign-off still limits it at the clock gates' test
# pins. Their nets are repaired with the constants lifted, and the modes are
# read again before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The repair sizes a new buffer for the net's global route, and the router
# may then take a detour around the spine's crowded channels. A buffer of
# the smallest size drove such a detour of 1.4 mm with 320 fF against its
# limit of 300 fF with a load margin of 20% (run 32), so this repair starts
# at the next size.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
reread_mode_scenes $modes
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
check_placement -verbose

set after   [net_signatures]
set touched 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets changed or moved and are routed again"

assign_lane_trunk_rule clk $trunk_rule
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/5_3_eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

# Narrowed trunk runs
for {set round 1} {$round <= $trunk_taper_rounds} {incr round} {
    set runs {}
    foreach net [lane_trunk_nets clk] {
        foreach run [tapered_runs $net $trunk_taper_limit] {
            puts "eco: [$net getName] runs narrow on $run"
            lappend runs $run
        }
    }
    if {![llength $runs]} {
        break
    }
    set nets [nets_near_runs $runs $trunk_taper_window]
    puts "eco: trunk round $round routes [llength $nets] nets again around [llength $runs] narrow runs"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    assign_lane_trunk_rule clk $trunk_rule
    global_route -end_incremental
    detailed_route -output_drc $::env(BUILD)/5_3_eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
}

set antenna_nets [check_antennas -report_file $::env(BUILD)/5_3_eco_antenna.rpt]
puts "antennas: $antenna_nets violations left after the repair"

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

write_db  $::env(BUILD)/5_3_eco.odb
write_def $::env(BUILD)/5_3_eco.def
