# -----------------------------------------------------------------------------
# path_classes.tcl    Worst setup path of each path class
# -----------------------------------------------------------------------------
# Reads a stage's database with its extracted wires at one corner in the
# functional mode and writes, for each class of the level, the worst path
# with its start, end and slack: setup at the slow corner, hold at the fast
# one (CORNER=fast). With MACROS_ONLY set, the classes are the reads and
# inputs of each SRAM type instead, for the skew that its clock can take. A
# class that matches no path fails the run.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set delay  [dict get {slow max fast min} $corner]
set library_corners [list $corner]
set level $::env(LEVEL)

source flow/$level/settings.tcl
source flow/common/libraries.tcl
if {$level eq "top"} {
    source flow/top/lane_views.tcl
}
source flow/common/scenes.tcl

read_db $::env(STAGE_DB)
set modes [list func $::env(SDC_FUNC)]
read_mode_scenes $modes
reread_mode_scenes $modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -global_routing
}

# Instances by master name pattern
proc cells_of {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match $pattern [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc enable_pins {} {
    set pins {}
    foreach cell [cells_of sg13g2_*lgcp*] {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    }
    return $pins
}

# Class name and report_checks arguments
set srams [cells_of RM_IHPSG13_*]
set lanes [cells_of pfb_lane]
set outside_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_mode|scan_in.*)$} [get_name $port]]} {
        lappend outside_inputs $port
    }
}
set outside_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend outside_outputs $port
    }
}

set classes [list \
    "SRAM reads"             [list -from $srams] \
    "SRAM inputs"            [list -to $srams] \
    "Clock-gate enables"     [list -to [enable_pins]] \
    "Reset distribution"     [list -to [get_pins -hierarchical */RESET_B]] \
]
if {$level eq "lane"} {
    lappend classes \
        "Inputs to registers"    [list -from $outside_inputs] \
        "Registers to outputs"   [list -to $outside_outputs] \
        "MAC pipes"              [list -to [get_cells -hierarchical {g_pipe*.u_mac.*}]]
} else {
    lappend classes \
        "Top to lane"            [list -from [all_registers] -to $lanes] \
        "Lane to top"            [list -from $lanes -to [all_registers]] \
        "fft_ready"              [list -from [get_ports fft_ready]] \
        "fft outputs"            [list -to [get_ports {fft_valid fft_first fft_data*}]] \
        "alarm outputs"          [list -to [get_ports alarm_*]] \
        "smp inputs"             [list -from [get_ports smp_*]]
}
lappend classes "All paths" {}

if {[info exists ::env(MACROS_ONLY)]} {
    set classes {}
    foreach master [lsort -unique [lmap cell $srams {get_property $cell ref_name}]] {
        set cells [cells_of $master]
        lappend classes "$master reads" [list -from $cells] "$master inputs" [list -to $cells]
    }
}

set report $::env(REPORT)
set table [open $report w]
puts $table [format "%-22s %8s  %-50s %s" Class "Slack ($delay)" Start End]
set failed 0
foreach {name arguments} $classes {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$arguments]
    if {[llength $ends] == 0} {
        puts "path_classes: FAIL  class '$name' matches no path"
        set failed 1
        continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $table [format "%-22s %8.3f  %-50s %s" $name [get_property $end slack] $start $finish]
    report_checks -path_delay $delay -format full_clock_expanded {*}$arguments > $report.[string map {" " _} $name].rpt
}
close $table
puts [read [open $report]]
if {$failed} {
    exit 1
}
