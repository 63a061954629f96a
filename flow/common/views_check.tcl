# -----------------------------------------------------------------------------
# views_check.tcl    Worst slack of one level from its hand-off views
# -----------------------------------------------------------------------------

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)

# Hand-off views of the level. The lanes at the top are read by their timing
# views, as sign-off reads them, or flat by their netlist and parasitics.
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(SDC)
foreach name {BLOCK_LIBS BLOCK_NETLIST BLOCK_SPEF BLOCK_INSTANCES} {
    set [string tolower $name] [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

file delete -force $result

# -----------------------------------------------------------------------------
# Stand-alone SDC
# -----------------------------------------------------------------------------
# The hand-off SDC must read in any timer as it is, with no other file and no
# environment.

set channel [open $sdc]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
        error "$sdc:$number sources a file: [string trim $line]"
    }
    if {[regexp {::env|\$env\(} $line]} {
        error "$sdc:$number reads the environment: [string trim $line]"
    }
}
close $channel

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# Cells from the flow platform, which sign-off and the layout read, and SRAMs
# from the kit, whose fast view is at -55 C

set cell_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $::env(MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
foreach library $block_libs {
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# -----------------------------------------------------------------------------

read_verilog $netlist
if {$block_netlist ne ""} {
    read_verilog $block_netlist
}
link_design $level

read_sdc $sdc
read_spef $spef
foreach instance $block_instances {
    read_spef -path $instance $block_spef
}

# The hand-off SDC sets propagated clocks and on-chip variation itself. The
# timer's own switches for the other checks that sign-off counts:
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
# A net left without parasitics is timed as a bare pin, which reads as good
# slack, so any such net that has a load stops the session.

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $listing]} {
    error "cannot read report_parasitic_annotation"
}

set loaded 0
foreach line [lrange [split $listing \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        puts "no parasitics: $name"
        incr loaded
    }
}
if {$loaded} {
    error "$loaded loaded nets have no parasitics"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set paths [file rootname $result].rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 >> $paths

set channel [open $result.new w]
foreach {check side} {setup -max hold -min} {
    set slack [worst_slack $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        close $channel
        error "$level $mode $corner: no constrained $check path"
    }
    puts $channel [format "%s %s %s %.6f" $check $mode $corner $slack]
    puts [format "views check: %s %s %s %-5s worst slack %9.6f ns" $level $mode $corner $check $slack]
}
close $channel
file rename -force $result.new $result
