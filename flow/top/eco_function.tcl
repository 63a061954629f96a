# -----------------------------------------------------------------------------
# eco_function.tcl    Functional ECO on the released routed top
# -----------------------------------------------------------------------------
# The changed logic comes from scripts/eco_cones.py as lists of cells, pins
# and root pins. Every cell of the released top keeps its place and only the
# new cells are placed. The nets whose pins changed lose their wires here and
# are routed by flow/top/eco_route.tcl with every other wire held.

set library_corners {slow fast}

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/top/lane_views.tcl
source flow/common/checks.tcl

read_db $::env(RELEASE_BUILD)/6_final.odb
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(BUILD)/eco_changes.txt w]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# The fill is noted before it is taken out, so that every filler that the new
# cells leave free can stand again under its own name.

set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# -----------------------------------------------------------------------------
# New logic
# -----------------------------------------------------------------------------

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[string match db:* $name]} {
        set net [$block findNet [string range $name 3 end]]
        if {$net eq "NULL"} {
            error "eco: net [string range $name 3 end] is not in the routed top"
        }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

set touched {}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    odb::dbInst_create $block $master $name
    lappend added $name
}
foreach pin $eco_pins {
    lassign $pin name term net_name
    set net [eco_net $net_name]
    [[$block findInst $name] findITerm $term] connect $net
    lappend touched [$net getName]
}

# Each root pin leaves its old net, whose logic is swept below
set dead {}
set roots {}
foreach root $eco_roots {
    lassign $root name term net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the routed top"
    }
    set iterm [$inst findITerm $term]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
    lappend dead [$old getName]
    lappend roots $inst
    lappend touched $net_name
}

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# A net that no pin reads any more loses its driver, if that is a
# combinational cell, and the cell's inputs are looked at in turn.

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$master isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

set removed {}
while {[llength $dead]} {
    set dead [lassign $dead net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![sweepable $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        puts $summary "removed [$inst getName] [[$inst getMaster] getName]"
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            lappend dead $input
            lappend touched $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $summary "deleted net $net_name"
        odb::dbNet_destroy $net
    }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell goes into the free sites nearest to its register where no
# signal wire runs over it on Metal1 or Metal2, so that its pins can be
# reached without moving another net's wire. Every other cell stays put.

set window [expr {60 * [$block getDbUnitsPerMicron]}]
set access_layers {Metal1 Metal2}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}
}

# Free stretches of each row, from the fill that was taken out
proc free_stretches {fillers} {
    set rows [dict create]
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        dict lappend rows "$y $orient" [list $x [expr {$x + $width}]]
    }
    set stretches {}
    dict for {row spans} $rows {
        lassign $row y orient
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] start stop
        foreach span [lrange $spans 1 end] {
            lassign $span x1 x2
            if {$x1 == $stop} {
                set stop $x2
            } else {
                lappend stretches [list $y $orient $start $stop]
                set start $x1
                set stop $x2
            }
        }
        lappend stretches [list $y $orient $start $stop]
    }
    return $stretches
}

proc wire_boxes {area layers skipped} {
    set boxes {}
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [lsearch -exact $skipped [$net getName]] >= 0} {
            continue
        }
        set bbox [$wire getBBox]
        if {![boxes_overlap $area [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[lsearch -exact $layers [$layer getName]] >= 0} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

set stretches [free_stretches $fillers]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used {}
foreach name $added {
    regexp {^eco_(\d+)_} $name -> index
    set inst  [$block findInst $name]
    set root  [lindex $roots $index]
    lassign [$root getLocation] root_x root_y
    set area  [list [expr {$root_x - $window}] [expr {$root_y - $window}] [expr {$root_x + $window}] [expr {$root_y + $window}]]
    set wires [wire_boxes $area $access_layers $touched]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set near {}
    foreach stretch $stretches {
        lassign $stretch y orient start stop
        set gap [expr {abs($y - $root_y) + max(0, $start - $root_x, $root_x - $stop)}]
        if {$gap <= $window} {
            lappend near [list $gap {*}$stretch]
        }
    }
    set best {}
    foreach stretch [lsort -integer -index 0 $near] {
        lassign $stretch gap y orient start stop
        if {[llength $best] && $gap >= [lindex $best 0]} {
            break
        }
        for {set x $start} {$x + $width <= $stop} {incr x $site_width} {
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                continue
            }
            set clear 1
            foreach other [concat $used $wires] {
                if {[boxes_overlap $box $other]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $distance $x $y $orient $box]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no free sites without wires over them within 60 um of [$root getName]"
    }
    lassign $best distance x y orient box
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend used $box
    puts $summary "added $name [[$inst getMaster] getName] near [$root getName], placed at $x $y $orient"
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Fill again
# -----------------------------------------------------------------------------
# Released fillers stand again where no new cell overlaps them, and the gaps
# that are left get fillers of their own. Fillers have no signal pins, so
# they go in ahead of the route.

set taken {}
foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
            set free 0
            break
        }
    }
    if {!$free} {
        puts $summary "removed $name $master_name (filler under a new cell)"
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
        puts $summary "added [$inst getName] [[$inst getMaster] getName] (filler)"
    }
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

set rerouted {}
foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $net_name
    puts $summary "to route $net_name"
}
set channel [open $::env(BUILD)/eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets to route,\
      $restored fillers kept, $dropped taken out"
close $summary

write_db  $::env(BUILD)/eco_placed.odb
write_def $::env(BUILD)/eco_placed.def
