# ============================================================================
# report_timing.tcl  Setup and hold of one mode at both corners
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

set mode       $::env(MODE)
set stage      $::env(STAGE)
set parasitics $::env(PARASITICS)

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
read_db $build_dir/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers

# Output loads are set before the parasitics, which OpenSTA reads once.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

# Parasitics
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        source flow/parasitics.tcl
        write_corner_spefs $report_dir/${stage}_$mode
        read_corner_spefs $report_dir/${stage}_$mode
    }
}

# Worst paths
set report $report_dir/${stage}_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes slow -group_path_count 2 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summary
set summary [open $report_dir/${stage}_${mode}_summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s %-12s %10.3f ns" $corner "setup wns" [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
    puts $summary [format "%-5s %-12s %10.3f ns" $corner "setup tns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
    puts $summary [format "%-5s %-12s %10.3f ns" $corner "hold wns"  [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
close $summary
