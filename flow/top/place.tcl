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
