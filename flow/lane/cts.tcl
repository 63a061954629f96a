# -----------------------------------------------------------------------------
# cts.tcl    Clock tree, trunk rule and timing repair of the lane
# -----------------------------------------------------------------------------

set library_corners {slow fast}

source flow/lane/settings.tcl
source flow/common/libraries.tcl
source flow/common/scenes.tcl
source flow/common/clock_trunk.tcl
source flow/common/hold.tcl
source flow/common/checks.tcl
source flow/common/fences.tcl

read_db $::env(BUILD)/3_place.odb
set modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
read_mode_scenes $modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree builder's own rule is left off. The trunk gets the wide rule below
# once repair has finished with the tree. Options that only some tree builders
# take come from the layout tool's hook file.

set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$tree_options
report_cts

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, also where its register
# drives the next scan flop. A buffer that joins its register's fence is taken
# out again, because the fences are nearly full.

buffer_ports

set released 0
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        if {![string match $port_register_cells [[$inst getMaster] getName]]} {
            $group removeInst $inst
            incr released
        }
    }
}
puts "ports: $released port buffers kept out of the register fences"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

reread_mode_scenes $modes
estimate_parasitics -placement
report_scene_slacks 4_cts_tree $::env(BUILD)/slack.txt

hold_fenced_registers 1
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap
hold_fenced_registers 0
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
pad_hold_ends $cts_hold_margin $hold_pad_cell $hold_pad_reserve $hold_pad_rounds
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

create_ndr -name $trunk_rule -width *$trunk_factor -spacing *$trunk_factor
assign_trunk_rule clk $trunk_rule

# -----------------------------------------------------------------------------
# Reports and save
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_scene_slacks 4_cts $::env(BUILD)/slack.txt
foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_supplies {VDD VSS}

write_db  $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
