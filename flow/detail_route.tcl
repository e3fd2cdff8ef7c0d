# ============================================================================
# detail_route.tcl  Detailed route of the BLC block
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/7_1_global_route.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Rerouted nets can break antenna rules again.
check_antennas -report_file $report_dir/7_route_antennas.txt

write_db $build_dir/7_route.odb
