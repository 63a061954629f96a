# -----------------------------------------------------------------------------
# fences.tcl    Port registers held at their size during setup repair
# -----------------------------------------------------------------------------

# A fence's rows hold its registers at their first size with one row to
# spare, so setup repair may not size them up. Hold repair must still put
# buffers before their scan inputs, which a held cell refuses, so the hold is
# taken off again before it.
proc hold_fenced_registers {held} {
    set count 0
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            $inst setDoNotTouch $held
            incr count
        }
    }
    puts "fences: $count port registers [expr {$held ? {held at their size} : {free again}}]"
}
