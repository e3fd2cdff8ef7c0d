# ============================================================================
# eco1_route.tcl  Incremental route of the release 1.1 nets
# ============================================================================
# Only the nets on a pin of an ECO cell lose their wires. Every other net of
# release 1.0 keeps its wires, and the router lays the released nets round
# them.
source flow/config.tcl
source flow/nets.tcl
source flow/eco1_common.tcl
set_thread_count $thread_count

set input  $::env(INPUT)
set output $::env(OUTPUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/$input.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Released nets
# ----------------------------------------------------------------------------
set released 0
dict for {name net} [eco_nets [eco_cells]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr released
}
puts "eco1: $released nets to route"

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
# The global route gives every net guides; the detailed router keeps the
# wires that it finds and routes the released nets alone.
file delete -force $report_dir/${output}_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/${output}_congestion.rpt
route_released_nets $report_dir/${output}_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
    check_antennas -report_file $report_dir/${output}_antennas_$round.txt
    set violations [ant::antenna_violation_count]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    set before [net_shapes]
    set cells_before [eco_cells]
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    set diodes {}
    foreach inst [eco_cells] {
        if {$inst ni $cells_before} {
            lappend diodes $inst
        }
    }
    puts "eco1: [place_in_gaps $diodes] fillers removed under [llength $diodes] diodes"
    check_placement -verbose
    filler_placement $fill_cells
    puts "antenna round $round: [release_changed_nets $before] nets to route again"
    route_released_nets $report_dir/${output}_drc_$round.rpt
}
check_antennas -report_file $report_dir/${output}_antennas.txt

global_connect
write_db $build_dir/$output.odb
