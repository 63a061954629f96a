# -----------------------------------------------------------------------------
# capture.tcl    SRAM output registers placed beside the SRAM pins
# -----------------------------------------------------------------------------

# Registers whose D input an SRAM output pin drives, directly or through
# buffers and inverters
proc capture_registers_of {iterm} {
    set found {}
    set seen  {}
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
            continue
        }
        lappend seen [$net getName]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$load getMTerm] getName]
            if {[regexp {^sg13g2_s?dfr} $master] && $pin eq "D"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Each capture register is put in the second row outside the macro's halo on
# the side of its pin, or the next free one, centred on the pin, and held
# FIRM through global placement. The first row is left to the SRAM's input
# drivers and their hold cells, which find no room otherwise. The caller
# releases the registers before detailed placement.
proc place_capture_registers {masters halo} {
    set block [ord::get_db_block]
    set rows  {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        lappend rows $y
        set orient($y) [$row getOrient]
    }
    set rows       [lsort -integer -unique $rows]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set halo_dbu   [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set placed     {}
    array set taken {}

    foreach macro [$block getInsts] {
        if {[lsearch -exact $masters [[$macro getMaster] getName]] < 0} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set below   [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]

            # Candidate rows, nearest first
            set candidates {}
            foreach y $rows {
                if {$below && $y + $row_height <= [$box yMin] - $halo_dbu} {
                    set candidates [linsert $candidates 0 $y]
                } elseif {!$below && $y >= [$box yMax] + $halo_dbu} {
                    lappend candidates $y
                }
            }

            set candidates [lrange $candidates 1 end]
            foreach register [capture_registers_of $iterm] {
                set width [[$register getMaster] getWidth]
                set x     [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
                set x     [expr {max($x, [$box xMin])}]
                foreach y $candidates {
                    set free 1
                    if {![info exists taken($y)]} {
                        set taken($y) {}
                    }
                    foreach span $taken($y) {
                        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        lappend taken($y) [list $x [expr {$x + $width}]]
                        $register setOrient $orient($y)
                        $register setLocation $x $y
                        $register setPlacementStatus FIRM
                        lappend placed $register
                        break
                    }
                }
            }
        }
    }
    puts "capture registers: [llength $placed] placed beside their SRAM pins"
    return $placed
}

proc release_capture_registers {registers} {
    foreach register $registers {
        $register setPlacementStatus PLACED
    }
}
