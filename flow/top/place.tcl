# -----------------------------------------------------------------------------
# place.tcl    Scan stitching and placement of the top's spine
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/capture.tcl

read_lef $::env(LANE_LEF)
if {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
}
read_db $::env(BUILD)/2_2_pdn.odb
read_sdc $::env(SDC_FUNC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# SRAM output registers
# -----------------------------------------------------------------------------
# The read paths start at the SRAMs' slow clock-to-output, so their capture
# registers are fixed beside the pins before the rest is placed around them.

set capture [place_capture_registers [list $golden_store_master $reorder_master] $macro_halo]

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# Lanes and spine macros are fixed; only the spine's cells move, and the soft
# blockages over channels and margins keep them in the spine.

global_placement -density $place_density -random_seed $place_seed

write_db  $::env(BUILD)/3_1_place_first.odb
write_def $::env(BUILD)/3_1_place_first.def

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The lanes' chains pass straight through. The core's flops form chains 16 to
# 18 and the ring's chain 19, so that no chain crosses between the clocks.

set block [ord::get_db_block]
set scan_masters [dict values $::scan_twins]

# The clock port behind a flop's clock pin, through any buffer or clock gate
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
}
if {[lsort [dict keys $domains]] ne [lsort {clk ring_clk}]} {
    error "scan: flops clocked from [dict keys $domains], expected clk and ring_clk"
}

foreach {clock numbers} [list clk $scan_core_chains ring_clk $scan_ring_chains] {
    scan_stitch [llength $numbers] $scan_strips $scan_sync_pattern scan_in scan_out $scan_buffer \
        $numbers [dict get $domains $clock]
}

write_db  $::env(BUILD)/3_2_scan.odb
write_def $::env(BUILD)/3_2_scan.def

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# -----------------------------------------------------------------------------
# Core reset tree
# -----------------------------------------------------------------------------
# The synchronized core reset drives about 2,200 reset pins in the spine and
# the four lanes' reset pins. Timing-driven placement leaves it buffered as a
# string up to 16 buffers deep, so those buffers are taken out and a tree is
# built by location in their place. The spine's pins are cut into groups of at
# most reset_fanout, each group gets a buffer at its centre, and the buffers
# are grouped the same way, level by level, until one buffer takes the top
# level. The lanes, each of which retimes the reset in a flop beside its pin,
# get a buffer beside each pin and one that drives those four.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset tree: net [$net getName] has no driver"
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc is_buffer {inst} {
    get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer
}

# Buffers that a net drives, and all buffers below them
proc buffer_cone {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend buffers $inst {*}[buffer_cone [[cell_output $inst] getNet]]
        }
    }
    return $buffers
}

proc reset_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
}

# Groups of at most size points, cut in turn across the longer side
proc reset_groups {points size} {
    set count [expr {([llength $points] + $size - 1) / $size}]
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set cut [expr {[llength $points] * ($count / 2) / $count}]
    concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [reset_groups [lrange $sorted $cut end] $size]
}

# A buffer at the centre of its loads, which returns its own input as a point
proc reset_buffer {level name points} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::reset_buffer_cells 0]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]

    set net  [odb::dbNet_create $block ${name}_out]
    set inst [odb::dbInst_create $block $master $name]
    foreach point $points {
        [lindex $point 2] connect $net
    }
    [cell_output $inst] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::reset_tree [list $level $inst]
    reset_point [$inst findITerm A]
}

set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set inst
}]
set reset_net [[[lindex $lanes 0] findITerm rst_n] getNet]
while {[is_buffer [set root [[net_driver $reset_net] getInst]]]} {
    set reset_net [[$root findITerm A] getNet]
}
set reset_buffers [buffer_cone $reset_net]
puts "reset tree: [llength $reset_buffers] buffers below [$root getName] taken out"
remove_buffers [lmap inst $reset_buffers { $inst getName }]
set reset_net [[cell_output $root] getNet]

set lane_pins  {}
set spine_pins {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
        lappend lane_pins [reset_point $iterm]
    } else {
        lappend spine_pins [reset_point $iterm]
    }
}
if {[llength $lane_pins] != [llength $lanes]} {
    error "reset tree: [llength $lane_pins] lane pins on [$reset_net getName], [llength $lanes] lanes"
}

set reset_tree {}
set points $spine_pins
set level  1
while {[llength $points] > 1} {
    set index 0
    set points [lmap group [reset_groups $points $reset_fanout] {
        reset_buffer $level core_reset_${level}_[incr index] $group
    }]
    incr level
}
set lane_points [lmap point $lane_pins {
    reset_buffer lane core_reset_[[[lindex $point 2] getInst] getName] [list $point]
}]
lappend points [reset_buffer lanes core_reset_lanes $lane_points]
foreach point $points {
    [lindex $point 2] connect $reset_net
}

# Each buffer, from the leaves up, takes the first cell whose load bound its
# net's estimated load keeps within, and the last cell above every bound.
estimate_parasitics -placement
set reset_levels {}
foreach entry $reset_tree {
    lassign $entry level inst
    set net  [[cell_output $inst] getNet]
    set load [get_property [get_nets [$net getName]] capacitance]
    set cell [lindex $reset_buffer_cells end]
    foreach candidate [lrange $reset_buffer_cells 0 end-1] bound $reset_buffer_loads {
        if {$load <= $bound} {
            set cell $candidate
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
    dict lappend reset_levels $level [list $cell [expr {[llength [$net getITerms]] - 1}] $load]
}
dict for {level entries} $reset_levels {
    set cells {}
    foreach entry $entries {
        dict incr cells [lindex $entry 0]
    }
    set fanouts [lmap entry $entries { lindex $entry 1 }]
    set loads   [lmap entry $entries { lindex $entry 2 }]
    puts [format "reset tree: level %s, %s, %d to %d loads, %.3f to %.3f pF" $level \
        [join [lmap {cell count} $cells { format "%d %s" $count $cell }] ", "] \
        [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
        [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

# The tree's cells and nets stay dont_touch through the later stages, whose
# timing repair would otherwise size its buffers down and string them again
# on the reset's wide slack. The nets into the lanes' pins are left free,
# because the global route stage puts a diode on every lane input and a
# dont_touch net takes no new pin. The new cells get their supplies first,
# since global_connect passes over dont_touch cells.
global_connect
set reset_nets [list [$reset_net getName]]
foreach entry $reset_tree {
    lassign $entry level inst
    if {$level ne "lane"} {
        lappend reset_nets [[[cell_output $inst] getNet] getName]
    }
}
set_dont_touch [get_nets $reset_nets]
set_dont_touch [get_cells [lmap entry $reset_tree { [lindex $entry 1] getName }]]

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
