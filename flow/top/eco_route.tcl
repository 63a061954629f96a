# -----------------------------------------------------------------------------
# eco_route.tcl    Route of the ECO's nets with every other wire held
# -----------------------------------------------------------------------------
# The router moves wires of other nets to make way for new ones, so in this
# session every wire outside the ECO's nets becomes a special wire, which it
# only routes around. The ECO's routes are then taken back into the placed
# database by scripts/eco_splice.py. The session starts from the DEF, because
# these edits on a database read whole stopped the router.

source flow/top/settings.tcl
source flow/common/libraries.tcl
read_lef $::env(LANE_LEF)

read_def $::env(BUILD)/eco_placed.def
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set channel [open $::env(BUILD)/eco_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lassign [$shape getViaXY] x y
            if {$via eq "NULL"} {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire $via $x $y NONE
            }
        } elseif {![$shape isViaBox]} {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as special wires, [llength $routed] to route"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Antennas are judged on the whole top afterwards, with every wire back as a
# signal wire.

global_route -verbose
detailed_route -output_drc $::env(BUILD)/eco_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1 \
    -skip_antennas

foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco route: net $name was not routed"
    }
}
# Only the ECO's nets are taken from this DEF. The held wires go, since the
# DEF writer refuses some of the pin stubs as special wires.
foreach net $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $::env(BUILD)/eco_routes.def
