# ============================================================================
# parasitics.tcl  Extraction of routed wires at each corner
# ============================================================================
# One extraction at nominal; each corner reads a copy whose capacitance unit
# carries that corner's scale. Extraction rewrites the routed wires and drops
# the router's patches, so it never runs in a session that routes or writes
# the database.
proc write_corner_spefs {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $stem.spef
    set handle [open $stem.spef r]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::extraction_scale {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics: no capacitance unit in $stem.spef"
        }
        set handle [open ${stem}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

proc read_corner_spefs {stem} {
    foreach {corner scale} $::extraction_scale {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
