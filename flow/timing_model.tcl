# ============================================================================
# timing_model.tcl  Liberty view of the routed block, one corner
# ============================================================================
# One session for each corner: with two corners loaded, the fast view takes
# the slow clock-to-output and hides hold misses at the top.
source flow/config.tcl
set_thread_count $thread_count

set corner $::env(CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [set cell_lib_$corner]
foreach lib [set sram_libs_$corner] {
    read_liberty $lib
}
read_db $build_dir/final.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func_a]
read_spef $build_dir/final.spef

# The view must not carry the port driver into its arcs, or the top counts
# it twice; an ideal input edge takes the driver's place.
set_input_transition 0.0 [all_inputs]

write_timing_model -library_name ${design_top}_$corner $build_dir/final_$corner.lib
