# -----------------------------------------------------------------------------
# clock_arrival.tcl    Clock arrivals that a level's port budgets count from
# -----------------------------------------------------------------------------
# The hand-off SDC writes the port budgets against these numbers in place of
# the sign-off command's sdc.tcl, which the flow's constraints source.

set corner          $::env(CORNER)
set library_corners [list $corner]

source flow/common/libraries.tcl
if {[info exists ::env(LANE_LEF)]} {
    source flow/top/lane_views.tcl
}

# -----------------------------------------------------------------------------
# Hand-off netlist and parasitics
# -----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# As in sign-off: the SDC asks for the arrivals after the tree, the clocks
# are propagated, and the parasitics are read again behind the SDC's loads.

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Sign-off counts the budgets from the register nearest the mean arrival,
# whose clock it derates like every other: late for maximum delays, early for
# minimum ones. Its two arrivals are written, so that the numbers time the
# ports as sign-off does.

set channel [open $::env(ARRIVALS).new w]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set words [at_mean_arrival $name]
    if {$mean == 0.0 || [llength $words] != 4} {
        error "$name reaches no register after the tree"
    }
    set reference [lindex $words end]
    set edge  [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set late  [expr {[get_property $reference arrival_max_rise] - $edge}]
    set early [expr {[get_property $reference arrival_min_rise] - $edge}]
    set line  [format "%s %.6f %.6f %.6f %s" $name $late $early $mean [get_full_name $reference]]
    puts $channel $line
    puts "clock arrival: $::env(LEVEL) $corner $line"
}
close $channel
file rename -force $::env(ARRIVALS).new $::env(ARRIVALS)
