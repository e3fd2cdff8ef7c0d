# ============================================================================
# final.tcl  Final database, DEF, netlist and abstract
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/7_close.odb

# Supplies of every cell. The ECO holds its macro output buffers from
# repair with dont_touch, and global_connect skips such cells (ODB-0383),
# which left their VDD and VSS pins on no net in run s20. The hold ends here.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# Extraction drops the router's patches, so it follows the database writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/final.spef
