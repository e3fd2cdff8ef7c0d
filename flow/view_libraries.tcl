# ============================================================================
# view_libraries.tcl  Liberty of each corner for the hand-off views
# ============================================================================
# Sign-off times the cells with the platform's Liberty, an earlier revision
# than the kit's whose cell timing differs by up to 35 ps on a hold path,
# so the views are built and checked with the same files as sign-off.
set platform_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

#   corner   cell and SRAM view suffix
set view_corners {
    slow     slow_1p08V_125C    slow_1p08V_125C
    typ      typ_1p20V_25C      typ_1p20V_25C
    fast     fast_1p32V_m40C    fast_1p32V_m55C
}
foreach {corner cell_suffix sram_suffix} $view_corners {
    set view_libs($corner) [list $platform_lib_dir/sg13g2_stdcell_$cell_suffix.lib]
    foreach master $sram_masters {
        lappend view_libs($corner) $kit_root/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
}
