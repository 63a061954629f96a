# -----------------------------------------------------------------------------
# eco_taps.tcl    Metal-only ECO bringing every supply tap to the edge
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl

read_lef $::env(LANE_LEF)
read_db $::env(RELEASE_BUILD)/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set um    [$block getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal2]

proc dbu {microns} {
    expr {round($microns * $::um)}
}

proc microns {dbu} {
    expr {double($dbu) / $::um}
}

# -----------------------------------------------------------------------------
# Tap arrangement
# -----------------------------------------------------------------------------
# Each release tap site keeps its x. The rail whose bar lies on the edge gets
# its pin on that bar west of the site, and the other rail a finger east of
# it, run through a cut in the outer bar to the edge.

set finger_width   20.0
set finger_offset  30.0
set finger_spacing 5.0

set die        [$block getDieArea]
set die_top    [microns [$die yMax]]
set bar_pitch  [expr {$bar_width + $bar_spacing}]
set north_low  [expr {[microns [[$block getCoreArea] yMax]] - 2 * $bar_width - $bar_spacing}]

# Edge, rail on the edge, rail behind it, y of the outer and inner bars
set edges [list \
    south VDD VSS 0.0 $bar_pitch \
    north VSS VDD [expr {$north_low + $bar_pitch}] $north_low]

set south_span [microns [$die xMax]]
set north_span [expr {[microns [$die xMax]] - $keepout_size - $keepout_halo}]

proc tap_sites {span} {
    lmap third {0 1 2} { expr {round($span * (2 * $third + 1) / 6.0 / 0.48) * 0.48} }
}

# -----------------------------------------------------------------------------
# Bars
# -----------------------------------------------------------------------------

proc bar_boxes {net y_low} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::top_metal && [$box yMin] == [dbu $y_low]} {
                lappend boxes $box
            }
        }
    }
    if {![llength $boxes]} {
        error "eco: no TopMetal2 bar of $net at y = $y_low"
    }
    return $boxes
}

proc top_vias_in {net x_low x_high y_low y_high} {
    set vias {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getTopLayer] ne $::top_metal} {
                continue
            }
            if {[$box xMax] > [dbu $x_low] && [$box xMin] < [dbu $x_high]
                && [$box yMax] > [dbu $y_low] && [$box yMin] < [dbu $y_high]} {
                lappend vias $box
            }
        }
    }
    return $vias
}

# A finger goes at the first place east of its site, in steps of 1 um, where
# the cut clears every TopVia2 of the outer bar. The vias stay, so nothing
# below TopMetal2 changes.
proc finger_place {net y_low x half_gap} {
    for {set step 0} {$step <= 200} {incr step} {
        set place [expr {$x + $step}]
        if {![llength [top_vias_in $net [expr {$place - $half_gap}] [expr {$place + $half_gap}] \
                           $y_low [expr {$y_low + $::bar_width}]]]} {
            return $place
        }
    }
    error "eco: no place for a finger through the $net bar within 200 um east of $x"
}

# A cut of the outer bar drops its piece between x_low and x_high.
proc cut_bar {net y_low x_low x_high} {
    set cut 0
    foreach box [bar_boxes $net $y_low] {
        if {[$box xMax] <= [dbu $x_low] || [$box xMin] >= [dbu $x_high]} {
            continue
        }
        set swire [$box getSWire]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set x1 [$box xMin]
        set x2 [$box xMax]
        odb::dbSBox_destroy $box
        if {$x1 < [dbu $x_low]} {
            odb::dbSBox_create $swire $::top_metal $x1 $y1 [dbu $x_low] $y2 STRIPE
        }
        if {$x2 > [dbu $x_high]} {
            odb::dbSBox_create $swire $::top_metal [dbu $x_high] $y1 $x2 $y2 STRIPE
        }
        incr cut
    }
    if {$cut != 1} {
        error "eco: $cut bar pieces of $net at y = $y_low span $x_low to $x_high"
    }
}

# -----------------------------------------------------------------------------
# Fingers and pins
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    set terminal [$block findBTerm $net]
    foreach pin [$terminal getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# Each pin is recorded with its edge, centre and size.
proc add_pin {net edge x1 y1 x2 y2} {
    set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm $net]]
    odb::dbBox_create $pin $::top_metal [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $pin setPlacementStatus FIRM
    lappend ::taps [list $net $edge [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
                        [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The release's outer north bar stops 0.24 um short of the die edge, at the
# core's edge, so each tap there gets a TopMetal2 patch up to the edge.
set taps {}
foreach {edge outer inner outer_y inner_y} $edges {
    set span   [expr {$edge eq "south" ? $south_span : $north_span}]
    set edge_y [expr {$edge eq "south" ? 0.0 : $die_top}]
    set outer_low  [expr {min($edge_y, $outer_y)}]
    set outer_high [expr {max($edge_y, $outer_y + $bar_width)}]
    foreach site [tap_sites $span] {
        set x  [expr {$site - $finger_offset}]
        set x1 [expr {$x - $tap_length / 2}]
        set x2 [expr {$x + $tap_length / 2}]
        if {$outer_high > $outer_y + $bar_width} {
            set swire [lindex [[$block findNet $outer] getSWires] 0]
            odb::dbSBox_create $swire $top_metal [dbu $x1] [dbu [expr {$outer_y + $bar_width}]] \
                [dbu $x2] [dbu $outer_high] STRIPE
        }
        add_pin $outer $edge $x1 $outer_low $x2 $outer_high

        set half [expr {$finger_width / 2}]
        set x    [finger_place $outer $outer_y [expr {$site + $finger_offset}] [expr {$half + $finger_spacing}]]
        cut_bar $outer $outer_y [expr {$x - $half - $finger_spacing}] [expr {$x + $half + $finger_spacing}]
        set y_low  [expr {min($edge_y, $inner_y)}]
        set y_high [expr {max($edge_y, $inner_y + $bar_width)}]
        set swire  [lindex [[$block findNet $inner] getSWires] 0]
        odb::dbSBox_create $swire $top_metal [dbu [expr {$x - $half}]] [dbu $y_low] \
            [dbu [expr {$x + $half}]] [dbu $y_high] STRIPE
        add_pin $inner $edge [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high
        puts [format "eco: %s bar of %s cut at %.2f um for a %s finger" $edge $outer $x $inner]
    }
}

# -----------------------------------------------------------------------------
# Power sources
# -----------------------------------------------------------------------------
# A source sits on each tap where the outer bar's centre line crosses it, so
# that fingers and bar pins are fed at the same distance from the edge.

proc source_y {edge} {
    expr {$edge eq "south" ? $::bar_width / 2 : $::north_low + $::bar_pitch + $::bar_width / 2}
}

set sources [open $::env(BUILD)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points [lmap tap $taps {
        lassign $tap name edge x
        if {$name ne $net} continue
        format {["TopMetal2", %.2f, %.2f]} $x [source_y $edge]
    }]
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
foreach tap [lsort -index 2 -real $taps] {
    puts [format "eco: tap %-3s %-5s (%.2f, %.2f) %.2f x %.2f um TopMetal2" {*}$tap]
}

# -----------------------------------------------------------------------------
# Check and save
# -----------------------------------------------------------------------------

check_supplies {VDD VSS}

write_db  $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
