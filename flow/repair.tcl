# ============================================================================
# repair.tcl  Timing repair of one mode on the clock tree
# ============================================================================
# make runs this once for each mode, each session on the database of the
# one before, so that every mode's setup and hold are repaired on one layout.
source flow/config.tcl
set_thread_count $thread_count

set mode   $::env(MODE)
set input  $::env(INPUT)
set output $::env(OUTPUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner fast $cell_lib_fast
foreach slow $sram_libs_slow fast $sram_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}

read_db $build_dir/$input.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers

# Port budgets follow the built tree, so the constraints are read with
# propagated clocks and mean arrivals at the port registers.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_max_transition $repair_max_transition [current_design]
set_dont_use $synth_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
puts "before: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

if {[dict get $repair_setup $mode]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $repair_max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_max_utilization

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_design_area

write_db $build_dir/$output.odb
