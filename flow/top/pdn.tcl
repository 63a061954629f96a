# -----------------------------------------------------------------------------
# pdn.tcl    Power grid and supply taps of the top
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl

read_lef $::env(LANE_LEF)
read_db $::env(BUILD)/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

proc microns {dbu} {
    expr {double($dbu) / $::um}
}

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die xMax]]
set height [microns [$die yMax]]
set core_top [microns [$core yMax]]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes [list [microns [[$inst getBBox] xMin]] $inst]
    }
}
set lanes [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }]
set lane_box   [[lindex $lanes 0] getBBox]
set lane_pitch [expr {[microns [[[lindex $lanes 1] getBBox] xMin]] - [microns [$lane_box xMin]]}]
set side       [microns [$lane_box xMin]]
set channel    [expr {$lane_pitch - [microns [$lane_box dx]]}]
set first_channel_centre [expr {[microns [$lane_box xMax]] + $channel / 2}]
set spine_bottom [microns [$lane_box yMax]]
set keepout_x  [expr {$width - $keepout_size}]
set keepout_y  [expr {$height - $keepout_size}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Every strap comes in a VDD and VSS pair. TopMetal1 runs north to south where
# the lanes leave room (spine, channels, side margins); over the lanes their
# own TopMetal1 straps, which are their supply pins, take its place. TopMetal2
# runs east to west over everything but the keep-out and joins both. Edge bars
# on TopMetal2 along the north and south edges carry the taps.
#
# The keep-out stops the north bar, the spine's TopMetal1 and the upper
# TopMetal2 straps at its west and south sides, so the east end of the spine
# and the north end of the east lane are fed from the west and from below
# only, and EM binds there first. That corner gets twice the spine's TopMetal1
# pairs, and the TopMetal2 pattern is anchored so that a full pair runs through
# the band between the east lane and the keep-out.

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# An offset places the centre of a pair's first (VDD) strap. The pairs stay
# clear of the side margins, whose own narrower pairs would otherwise short
# them.
proc spine_pairs {first} {
    set left  [expr {$::side + $::tm1_width / 2}]
    set right [expr {$::width - $::side - 1.5 * $::tm1_width - $::tm1_spacing}]
    set first [expr {$first + ceil(($left - $first) / $::tm1_pitch) * $::tm1_pitch}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $::tm1_width -spacing $::tm1_spacing \
        -pitch $::tm1_pitch -offset $first -number_of_straps [expr {int(($right - $first) / $::tm1_pitch) + 1}]
}

set tm1_pitch  [expr {$lane_pitch / $tm1_pairs_per_lane}]
set tm1_offset [expr {$first_channel_centre - ($tm1_width + $tm1_spacing) / 2}]
spine_pairs $tm1_offset
spine_pairs [expr {$tm1_offset + (ceil(($keepout_x - $hot_spot_span - $tm1_offset) / $tm1_pitch) - 0.5) * $tm1_pitch}]

# Both ends of the spine carry more current than its pairs were spaced for.
# West of the first spine pair only the side margin's narrow pair feeds the
# rails, 83 um away, and below the keep-out the rails feed the doubled pairs
# at 52 um. With the sample fanout's input logic at the west end and the
# check and reorder logic under the keep-out, Metal1 there carried up to 1.84
# times its EM allowance (run 68). Narrow pairs close the west gap at a third
# of the pitch and halve the spacing below the keep-out.
set spine_first [expr {$tm1_offset + ceil(($side + $tm1_width / 2 - $tm1_offset) / $tm1_pitch) * $tm1_pitch}]
foreach third {1 2} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_margin_width -spacing $tm1_margin_spacing \
        -pitch $tm1_pitch -offset [expr {$spine_first - $third * $tm1_pitch / 3.0}] -number_of_straps 1
}
set hot_first [expr {$tm1_offset + (ceil(($keepout_x - $hot_spot_span - $tm1_offset) / $tm1_pitch) - 0.5) * $tm1_pitch}]
set half_pitch [expr {$tm1_pitch / 2.0}]
set east_first [expr {$hot_first + (ceil(($keepout_x - $east_span - $hot_first) / $half_pitch) + 0.5) * $half_pitch}]
set east_last  [expr {$width - $side - 1.5 * $tm1_width - $tm1_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_margin_width -spacing $tm1_margin_spacing \
    -pitch $half_pitch -offset $east_first -number_of_straps [expr {int(($east_last - $east_first) / $half_pitch) + 1}]

set margin_pair [expr {2 * $tm1_margin_width + $tm1_margin_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_margin_width -spacing $tm1_margin_spacing \
    -pitch [expr {$width - $side}] -offset [expr {($side - $margin_pair + $tm1_margin_width) / 2}] \
    -number_of_straps 2

set bar_pair   [expr {2 * $bar_width + $bar_spacing}]
set south_bar  0.0
set north_bar  [expr {$core_top - $bar_pair}]
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing \
    -pitch [expr {$north_bar - $south_bar}] -offset [expr {$south_bar + $bar_width / 2}] -number_of_straps 2

set tm2_pair   [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_gap    [expr {$tm2_pitch - $tm2_pair}]
set tm2_band   [expr {($spine_bottom + $keepout_y - $tm2_pair) / 2}]
set tm2_lowest [expr {$south_bar + $bar_pair + $tm2_gap}]
set tm2_first  [expr {$tm2_band - floor(($tm2_band - $tm2_lowest) / $tm2_pitch) * $tm2_pitch}]
set tm2_count  [expr {int(($north_bar - $tm2_gap - $tm2_pair - $tm2_first) / $tm2_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset [expr {$tm2_first + $tm2_width / 2}] -number_of_straps $tm2_count

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The lanes' supply pins are their TopMetal1 straps; the TopMetal2 straps land
# on them with vias only.

define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Spine SRAMs
# -----------------------------------------------------------------------------
# Their supplies come up on vertical Metal4 pins; Metal5 straps cross them and
# reach the spine's TopMetal1.

define_pdn_grid -name sram -macro -cells [list $golden_store_master $reorder_master] \
    -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Three tap sites a rail on each edge: in the middle of each third of the
# south edge and of the north edge west of the keep-out. At each site the rail
# whose bar lies on the edge gets a pin on that bar west of the site, and the
# other rail a finger east of it, run through a cut in the outer bar to the
# edge. The list of taps is written for sign-off's power sources.

set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set bar_pitch [expr {$bar_width + $bar_spacing}]

proc dbu {microns} {
    expr {round($microns * $::um)}
}

proc tap_sites {span} {
    lmap third {0 1 2} { expr {round($span * (2 * $third + 1) / 6.0 / 0.48) * 0.48} }
}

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
        error "pdn: no TopMetal2 bar of $net at y = $y_low"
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
# the cut clears every TopVia2 of the outer bar, so that no via loses its top
# metal.
proc finger_place {net y_low x half_gap} {
    for {set step 0} {$step <= 200} {incr step} {
        set place [expr {$x + $step}]
        if {![llength [top_vias_in $net [expr {$place - $half_gap}] [expr {$place + $half_gap}] \
                           $y_low [expr {$y_low + $::bar_width}]]]} {
            return $place
        }
    }
    error "pdn: no place for a finger through the $net bar within 200 um east of $x"
}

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
        error "pdn: $cut bar pieces of $net at y = $y_low span $x_low to $x_high"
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

foreach net {VDD VSS} {
    set terminal [$block findBTerm $net]
    if {$terminal eq "NULL"} {
        set terminal [odb::dbBTerm_create [$block findNet $net] $net]
    }
    foreach pin [$terminal getBPins] {
        odb::dbBPin_destroy $pin
    }
    $terminal setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $terminal setIoType INOUT
    $terminal setSpecial
}

# Edge, rail on the edge, rail behind it, y of the outer and inner bars
set edges [list \
    south VDD VSS $south_bar [expr {$south_bar + $bar_pitch}] \
    north VSS VDD [expr {$north_bar + $bar_pitch}] $north_bar]

# The outer north bar ends at the core's edge, 0.24 um short of the die edge,
# so each pin there gets a TopMetal2 patch up to the edge.
set taps {}
foreach {edge outer inner outer_y inner_y} $edges {
    set span   [expr {$edge eq "south" ? $width : $keepout_x - $keepout_halo}]
    set edge_y [expr {$edge eq "south" ? 0.0 : $height}]
    set outer_low  [expr {min($edge_y, $outer_y)}]
    set outer_high [expr {max($edge_y, $outer_y + $bar_width)}]
    dict set source_y $edge [expr {$outer_y + $bar_width / 2}]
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
        puts [format "pdn: %s bar of %s cut at %.2f um for a %s finger" $edge $outer $x $inner]
    }
}

# A source sits on each tap where the outer bar's centre line crosses it, so
# that fingers and bar pins are fed at the same distance from the edge.
set sources [open $::env(BUILD)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points [lmap tap $taps {
        lassign $tap name edge x
        if {$name ne $net} continue
        format {["TopMetal2", %.2f, %.2f]} $x [dict get $source_y $edge]
    }]
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
foreach tap [lsort -index 2 -real $taps] {
    puts [format "pdn: tap %-3s %-5s (%.2f, %.2f) %.2f x %.2f um TopMetal2" {*}$tap]
}

# -----------------------------------------------------------------------------
# Check and save
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  $::env(BUILD)/2_2_pdn.odb
write_def $::env(BUILD)/2_2_pdn.def
