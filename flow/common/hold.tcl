# -----------------------------------------------------------------------------
# hold.tcl    Delay cells for the ends that hold repair leaves
# -----------------------------------------------------------------------------

# repair_timing finds no room for hold cells beside the pins of fenced port
# registers and of the SRAMs (RSZ-9913), and leaves those ends short. Each
# such end gets a delay cell right ahead of its pin in every round, as long
# as its setup slack can pay for it. The cell stays out of its register's
# fence, which is too full to take it.
proc pad_hold_ends {margin cell setup_reserve rounds} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short {}
        foreach pin [all_registers -data_pins] {
            if {[get_property $pin slack_min] < $margin && [get_property $pin slack_max] > $setup_reserve} {
                lappend short $pin
            }
        }
        if {![llength $short]} {
            break
        }
        foreach pin $short {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad]
            set inst   [$block findInst [get_full_name $buffer]]
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
        }
        incr total [llength $short]
        estimate_parasitics -placement
        puts "hold padding: round $round, [llength $short] ends padded with $cell"
    }
    return $total
}

# SRAM input pins whose hold slack stays under the margin get a delay cell
# ahead of the pin, as long as their setup slack can pay for it. Unlike the
# repair's margin, which holds for every end, this one holds for the SRAMs
# alone.
proc pad_macro_hold_ends {masters margin cell setup_reserve rounds} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
                continue
            }
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                set hold  [get_property $pin slack_min]
                set setup [get_property $pin slack_max]
                if {![string is double -strict $hold] || ![string is double -strict $setup]} {
                    continue
                }
                if {$hold < $margin && $setup > $setup_reserve} {
                    lappend short $pin
                }
            }
        }
        if {![llength $short]} {
            break
        }
        foreach pin $short {
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad
        }
        incr total [llength $short]
        estimate_parasitics -global_routing
        puts "hold padding: round $round, [llength $short] SRAM pins padded with $cell"
    }
    return $total
}

