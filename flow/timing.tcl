# ============================================================================
# timing.tcl  Slow-corner timing of one mode on a placed database
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

set mode   $::env(MODE)
set stage  $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc [dict get $sdc_files $mode]
estimate_parasitics -placement

# Worst paths, electrical limits and constraint checks
set report $report_dir/${stage}_$mode.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# Every pair of clocks, to show which crossings are bounded
set crossings $report_dir/${stage}_${mode}_crossings.txt
close [open $crossings w]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} continue
        report_checks -from [get_clocks $launch] -to [get_clocks $capture] -format short >> $crossings
    }
}

# Summary
set summary [open $report_dir/${stage}_${mode}_summary.txt w]
puts $summary [format "%-12s %10.3f ns" "setup wns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-12s %10.3f ns" "setup tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-12s %10.3f ns" "hold wns"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
