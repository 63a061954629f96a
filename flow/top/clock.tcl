# -----------------------------------------------------------------------------
# clock.tcl    Clock trunk from the root to the lanes
# -----------------------------------------------------------------------------

# Every net on the way from the clock port to a lane's clock pin, back
# through the tree's buffers and inverters. Nets that branch off it to the
# spine's registers keep the default rule.
proc lane_trunk_nets {port} {
    set block [ord::get_db_block]
    set trunk {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        while {$net ne "NULL" && $net ni $trunk} {
            lappend trunk $net
            if {[llength [$net getBTerms]]} {
                break
            }
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                error "clock trunk: [$net getName] has no driver on the way to [$inst getName]"
            }
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return $trunk
}

proc assign_lane_trunk_rule {port rule} {
    set nets [lane_trunk_nets $port]
    foreach net $nets {
        assign_ndr -ndr $rule -net [$net getName]
    }
    puts "clock trunk: rule $rule on [llength $nets] nets from $port to the lanes"
    return $nets
}

# Runs of a net's wire narrower than twice its layer's default width and
# longer than limit um, as {layer xmin ymin xmax ymax} in database units
proc tapered_runs {net limit} {
    set runs {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $runs
    }
    set least [expr {$limit * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        if {min($dx, $dy) < 2 * [$layer getWidth] && max($dx, $dy) > $least} {
            lappend runs [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $runs
}

# Signal nets with a wire shape within window um of any of the runs
proc nets_near_runs {runs window} {
    set block [ord::get_db_block]
    set grow [expr {round($window * [$block getDbUnitsPerMicron])}]
    set near {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {$net ni $near && [$shapes next $shape]} {
            foreach run $runs {
                lassign $run layer x0 y0 x1 y1
                if {[$shape xMax] >= $x0 - $grow && [$shape xMin] <= $x1 + $grow
                    && [$shape yMax] >= $y0 - $grow && [$shape yMin] <= $y1 + $grow} {
                    lappend near $net
                    break
                }
            }
        }
    }
    return $near
}
