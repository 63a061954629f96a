# -----------------------------------------------------------------------------
# handoff.tcl    Output folder, header and corner SPEF of hand-off views
# -----------------------------------------------------------------------------

# Views go beside the database unless VIEWS_OUT names another folder.
set views_out $::env(BUILD)
if {[info exists ::env(VIEWS_OUT)]} {
    set views_out $::env(VIEWS_OUT)
    file mkdir $views_out
}

# The comment lines that open a written LEF, Liberty or Verilog file are
# replaced by VIEW_HEADER where it is given. Sign-off compares a committed LEF
# with the one just built line by line, comments included, so the header must
# be in the built file as well as in its committed copy.
proc mark_view {path} {
    if {![info exists ::env(VIEW_HEADER)]} {
        return
    }
    switch -- [file extension $path] {
        .lef    { set opening "# ";  set closing "";    set comment {^\s*#} }
        .lib    { set opening "/* "; set closing " */"; set comment {^\s*/\*.*\*/\s*$} }
        .v      { set opening "// "; set closing "";    set comment {^\s*//} }
        default { error "mark_view: no comment style for $path" }
    }

    set channel [open $path]
    set lines   [split [read $channel] \n]
    close $channel

    set first 0
    while {$first < [llength $lines] && [regexp -- $comment [lindex $lines $first]]} {
        incr first
    }
    set lines [linsert [lrange $lines $first end] 0 "$opening$::env(VIEW_HEADER)$closing"]

    set channel [open $path.new w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file rename -force $path.new $path
}

# One SPEF a corner from a nominal extraction. The rules hold one model, so
# each corner scales every capacitance of the nominal file by its factor
# through the file's capacitance unit, as sign-off does.
proc write_corner_spefs {nominal stem factors} {
    set channel [open $nominal]
    set text    [read $channel]
    close $channel

    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line unit scale]} {
        error "write_corner_spefs: $nominal has no *C_UNIT line"
    }
    dict for {corner factor} $factors {
        set scaled [format "*C_UNIT %.6g %s" [expr {$unit * $factor}] $scale]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [string map [list $line $scaled] $text]
        close $channel
        puts "spef: ${stem}_$corner.spef, capacitance x $factor"
    }
}
