# -----------------------------------------------------------------------------
# em_solve.tcl    Supply currents of one net for the EM check
# -----------------------------------------------------------------------------

foreach lef $::env(EM_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $::env(EM_NET)]
if {$net eq "NULL"} {
    error "the layout has no net $::env(EM_NET)"
}

# Supply voltages
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(EM_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# Instance powers
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(EM_WATTS)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $instances $name]} {
        error "power is given for $name, which the layout does not hold"
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
}
close $stream

# Source shapes: the net's own pins on their highest layer, or a square as
# wide as the wire at each given point
set sources {}
if {$::env(EM_SOURCES) eq "pins"} {
    set top_level 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top_level} {
                    set top_level $level
                    set sources {}
                }
                if {$level == $top_level} {
                    lappend sources [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
} else {
    set units [$block getDbUnitsPerMicron]
    foreach {layer x_um y_um} $::env(EM_SOURCES) {
        set x [expr {round($x_um * $units)}]
        set y [expr {round($y_um * $units)}]
        set under {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    set under $box
                    break
                }
            }
            if {$under ne ""} break
        }
        if {$under eq ""} {
            error "source ($layer $x_um $y_um) lies on no wire of [$net getName]"
        }
        set side [expr {min([$under getDX], [$under getDY])}]
        set left [expr {min(max($x - $side / 2, [$under xMin]), [$under xMax] - $side)}]
        set low  [expr {min(max($y - $side / 2, [$under yMin]), [$under yMax] - $side)}]
        lappend sources [list $layer $left $low [expr {$left + $side}] [expr {$low + $side}]]
    }
}
if {![llength $sources]} {
    error "[$net getName] has no source shape"
}

# The solver holds a net at every pin shape, so the pins become wires and
# the sources become the only pin.
set stripes [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $stripes [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net em_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer left low right high
    odb::dbBox_create $pin [$tech findLayer $layer] $left $low $right $high
}
$pin setPlacementStatus FIRM

set stem $::env(EM_OUT)/[$net getName]
analyze_power_grid -net [$net getName] -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "EM_SOLVE DONE [llength $sources] sources"
