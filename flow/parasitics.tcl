# ============================================================================
# parasitics.tcl  Extraction of routed wires at each corner
# ============================================================================
# One extraction at nominal; each corner reads a copy whose capacitance unit
# carries that corner's scale.
proc extract_corners {spef_stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef_stem.spef
    set handle [open $spef_stem.spef r]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::extraction_scale {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics: no capacitance unit in $spef_stem.spef"
        }
        set handle [open ${spef_stem}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner ${spef_stem}_$corner.spef
    }
}
