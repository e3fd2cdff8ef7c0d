# ============================================================================
# view_check.tcl  Read-back of the Liberty and SDC views
# ============================================================================
# CHECK=model reads one timing model alone and lists its arcs. CHECK=sdc
# times final.v with one corner's SPEF under one SDC, either the committed
# constraints or the generated view, with the clocks propagated and the
# analysis settings of sign-off, and writes the worst slacks.
source flow/config.tcl
source flow/view_libraries.tcl
set_thread_count $thread_count

set mode      $::env(MODE)
set corner    $::env(CORNER)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
if {$::env(CHECK) eq "model"} {
    set name    ${design_top}_${mode}_$corner
    read_liberty $build_dir/final_${mode}_$corner.lib

    set cell [[sta::find_liberty $name] find_liberty_cell $design_top]
    set handle [open $report_dir/final_${mode}_${corner}_arcs.tsv w]
    set count 0
    foreach arcs [$cell timing_arc_sets] {
        set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] bus_name]}]
        puts $handle [join [list $from [[$arcs to] bus_name] [$arcs role]] \t]
        incr count
    }
    close $handle
    puts "model $name: $count arc sets"
    exit
}

# ----------------------------------------------------------------------------
# Flat timing under one SDC
# ----------------------------------------------------------------------------
set sdc       $::env(SDC)
set label     $::env(LABEL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $view_libs($corner) {
    read_liberty $lib
}
read_verilog $build_dir/final.v
link_design $design_top
read_spef $build_dir/final_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Output loads set by the SDC reach the nets only from a fresh read.
read_spef $build_dir/final_$corner.spef

set handle [open $report_dir/8_view_${label}_${mode}_$corner.tsv w]
foreach side {max min} check {setup hold} {
    puts $handle [format "%s\t%s\t%s\t%.6f" $mode $corner $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
close $handle
report_checks -path_delay max -digits 4 > $report_dir/8_view_${label}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -digits 4 > $report_dir/8_view_${label}_${mode}_${corner}_hold.rpt
