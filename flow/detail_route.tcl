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

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The detailed router lays some long nets differently from the global
# route, so the global-route repair leaves ratios up to 275 on Metal3. Each
# round puts diodes at the routed violations and routes their nets again.
# Fill is taken out so that the diodes find sites beside their gates. The
# diodes' legalization moves neighbours, whose nets lose their wires, or
# they are left open (five nets in run s04).
source flow/nets.tcl
read_liberty $cell_lib_slow
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
    check_antennas -report_file $report_dir/7_route_antennas_$round.txt
    set violations [ant::antenna_violation_count]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    remove_fillers
    set before [net_shapes]
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    puts "antenna round $round: [release_changed_nets $before] nets to route again"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    route_released_nets $report_dir/7_route_drc_$round.rpt
}
check_antennas -report_file $report_dir/7_route_antennas.txt

write_db $build_dir/7_route.odb
