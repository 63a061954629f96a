# -----------------------------------------------------------------------------
# write_sdf.tcl    Slow-corner SDF of the top netlist for timed simulation
# -----------------------------------------------------------------------------
# Inputs come from the environment: NETLIST, NETLIST_OUT, SDF_OUT, PDK_ROOT
# and SDF_SEEDS. One SDF is written for each seed, as SDF_OUT_SEED.sdf.

set pdk_ref $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Clear and preset arcs carry the reset's assertion, and the timer leaves
# them out unless asked.
set sta_preset_clear_arcs_enabled 1

read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $env(NETLIST)
link_design pfb_top

# -----------------------------------------------------------------------------
# Reset trees
# -----------------------------------------------------------------------------
# Synthesis leaves each reset net on one cell, whose delay into 2,000 pins
# would hold the core reset back by tens of nanoseconds. A tree of buffers
# with 8 loads each takes its place, as the layout builds it.

set buffer_cell [get_lib_cells */sg13g2_buf_4]
set buffers 0

proc build_tree {net} {
    global buffer_cell buffers
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    while {[llength $loads] > 8} {
        set level {}
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set name reset_tree_[incr buffers]
            make_instance $name $buffer_cell
            make_net ${name}_net
            foreach pin [lrange $loads $first [expr {$first + 7}]] {
                disconnect_pin [get_full_name $net] $pin
                connect_pin ${name}_net $pin
            }
            connect_pin [get_full_name $net] [get_pins $name/A]
            connect_pin ${name}_net [get_pins $name/X]
            lappend level [get_pins $name/A]
        }
        set loads $level
    }
}

foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match sg13g2_tie* $driver_cell] || [string match sg13g2_slgcp* $driver_cell]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 32} {
        puts "reset tree: [get_full_name $net] from [get_full_name $driver]"
        build_tree $net
    }
}
puts "reset tree: $buffers buffers"
write_verilog $env(NETLIST_OUT)

# -----------------------------------------------------------------------------
# Clocks and drivers
# -----------------------------------------------------------------------------
# Both clocks stay ideal, as a balanced tree would leave them, so the clock
# ports get no driver and the clock gates no delay. The other inputs see the
# drivers of the functional constraints.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    [get_ports {rst_n ring_rst_n ring_in_valid ring_in_data* smp_* fft_ready scan_*}]
set_load 0.015 [all_outputs]
set_disable_timing -from CLK -to GCLK [get_lib_cells */sg13g2_slgcp_1]

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
# The macros run as functional models and the lanes as an idle stub, so
# their entries are dropped: the simulator must then apply every entry left.
#
# A flop whose input changes inside its setup window may settle either way,
# and two flops that see one change there may disagree even where the
# change reaches both at once. Each flop's data pin and each clock gate's
# enable pin therefore gets an extra delay drawn at random up to the setup
# time (0.2 ns), so that its sampling instant lies somewhere in that window.
# Each seed draws other instants.

set raw $env(SDF_OUT).raw
write_sdf -divider . -digits 3 $raw

set setup_spread 0.2
set box_pin {^\s*\(INTERCONNECT \S+ (u_lane\d|u_\w+\\\.u_sram)\\?\.}
set wire_delay {^(\s*\(INTERCONNECT \S+ (\S+)\.(D|GATE)) (.*)\)$}

set sampling {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_dfrbp* || ref_name =~ sg13g2_slgcp*" *] {
    dict set sampling [get_full_name $cell] 1
}

foreach seed $env(SDF_SEEDS) {
    expr {srand($seed)}
    set in  [open $raw r]
    set out [open $env(SDF_OUT)_$seed.sdf w]
    set block {}
    set depth 0
    while {[gets $in line] >= 0} {
        if {$depth == 0 && [string trim $line] eq "(CELL"} {
            set block [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend block $line
            incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
            if {$depth <= 0} {
                set depth 0
                if {![regexp {CELLTYPE "RM_IHPSG13} [join $block \n]]} {
                    foreach kept $block {
                        if {[regexp $box_pin $kept]} {
                            continue
                        }
                        if {[regexp $wire_delay $kept -> head instance pin triples]
                            && [dict exists $sampling [string map {\\ {}} $instance]]} {
                            set extra [expr {rand() * $setup_spread}]
                            set delays {}
                            foreach {all early late} [regexp -all -inline {\(([0-9.]+)::([0-9.]+)\)} $triples] {
                                lappend delays [format "(%.3f::%.3f)" [expr {$early + $extra}] [expr {$late + $extra}]]
                            }
                            set kept "$head [join $delays { }])"
                        }
                        puts $out $kept
                    }
                }
            }
            continue
        }
        puts $out $line
    }
    close $in
    close $out
}
file delete $raw
