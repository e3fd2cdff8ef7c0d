# ============================================================================
# global_route.tcl  Global route, antenna repair and fill of the BLC block
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner fast $cell_lib_fast
foreach slow $sram_libs_slow fast $sram_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $build_dir/6_cts.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func_a]
set_max_transition $repair_max_transition [current_design]
set_dont_use $synth_dont_use

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metal1 carries the rails and the cell pins, so the router gets only a
# tenth of its tracks. Metal2 and Metal3 are held back so that detailed
# routing finds room at the pins.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# repair_timing after the tree strings rebuffer cells along side paths (45
# buf_1 cells in a row on a func_a path into AVG1). They are taken out here,
# before the global route, since remove_buffers during an incremental route
# crashes the router; the paths are repaired again on routed wires. With no
# names remove_buffers strips every buffer, the clock tree too, so an empty
# list skips it.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
puts "rebuffer cells removed: [llength $rebuffers]"
if {[llength $rebuffers] > 0} {
    remove_buffers {*}$rebuffers
    detailed_placement
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/7_congestion.rpt -allow_congestion -verbose

proc report_slack {step} {
    puts "$step: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
        hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}

estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Placement estimates from pin distances. Nets that start south of AVG1 and
# end at its pins in the AVG channel run round the 785 um macro, which only
# the routed wires show.
set route_slew_margin 30
repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_design.rpt
estimate_parasitics -global_routing
report_slack "after repair_design"

repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent \
    -max_utilization $repair_max_utilization

# Hold repair on routed wires reroutes each touched net and ran for over
# ten minutes on one thread without finishing. Hold paths are short, so
# it runs on placement estimates and the new buffers are routed after.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_slack "after repair_timing"

# Setup and hold buffers lengthen other nets; their slews are repaired again.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair_slew.rpt
estimate_parasitics -global_routing
report_slack "after slew repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Detailed routing lengthened err_i wires at hold buffers on Metal3 to a
# ratio of 275 after a clean global-route check at a margin of 10.
set antenna_ratio_margin 40
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells go in ahead of detailed routing; the kit's decap cells
# break Metal1 spacing beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/7_1_global_route.odb
