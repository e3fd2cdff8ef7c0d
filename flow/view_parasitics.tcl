# ============================================================================
# view_parasitics.tcl  Corner SPEF views of the final database
# ============================================================================
# The kit's rules give nominal wires, written as the typical view; the slow
# and fast views carry the corner scales of the extraction settings.
source flow/config.tcl
source flow/parasitics.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/final.odb

write_corner_spefs $build_dir/final_typ
foreach {corner scale} $extraction_scale {
    file rename -force $build_dir/final_typ_$corner.spef $build_dir/final_$corner.spef
}
