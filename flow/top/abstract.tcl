# -----------------------------------------------------------------------------
# abstract.tcl    Abstract LEF and final netlists of the top
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/handoff.tcl

read_lef $::env(LANE_LEF)
read_db $::env(BUILD)/6_final.odb

# Every layer in use is blocked whole over the die apart from the pins, which
# include the supply taps on TopMetal2, and the keep-out.
write_abstract_lef -bloat_occupied_layers $views_out/$::env(DESIGN).lef

# The keep-out at the north-east corner holds nothing, so each blockage that
# covers the die is cut into two that leave the keep-out free for the
# monitor.
set die     [[ord::get_db_block] getDieArea]
set um      [[ord::get_db_block] getDbUnitsPerMicron]
set right   [expr {double([$die xMax]) / $um}]
set top     [expr {double([$die yMax]) / $um}]
set keepout_left   [format %.2f [expr {$right - $keepout_size}]]
set keepout_bottom [format %.2f [expr {$top - $keepout_size}]]

set channel [open $views_out/$::env(DESIGN).lef]
set text    [read $channel]
close $channel
set cut 0
set lines {}
foreach line [split $text \n] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
        && $x1 <= 0 && $x2 >= $right && $y2 >= $top} {
        lappend lines "${indent}RECT  $x1 $y1 $keepout_left $y2 ;"
        lappend lines "${indent}RECT  $keepout_left $y1 $x2 $keepout_bottom ;"
        incr cut
        continue
    }
    lappend lines $line
}
set channel [open $views_out/$::env(DESIGN).lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "abstract: $cut blockages cut around the keep-out ($keepout_left, $keepout_bottom) to ($right, $top)"
mark_view $views_out/$::env(DESIGN).lef

# Netlists without and with the supply pins
write_verilog -remove_cells $filler_cells $views_out/$::env(DESIGN).v
write_verilog -remove_cells $filler_cells -include_pwr_gnd $views_out/$::env(DESIGN).pg.v
mark_view $views_out/$::env(DESIGN).v
mark_view $views_out/$::env(DESIGN).pg.v
