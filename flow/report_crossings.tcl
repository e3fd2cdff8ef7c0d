# ============================================================================
# report_crossings.tcl  Worst routed delay of each clock-domain crossing
# ============================================================================
# One functional mode at the slow corner, on the final database and its
# slow-corner parasitics. Every crossing must find paths: one that finds
# none is reported as missing and fails the run.
source flow/config.tcl
set_thread_count $thread_count

set mode $::env(MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/final.odb
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
read_spef $build_dir/final_slow.spef

# ----------------------------------------------------------------------------
# Crossings of specification section 8
# ----------------------------------------------------------------------------
#   name                       side    objects
set crossings {
    ingress_write_pointer      to      {u_ingress_fifo.u_write_pointer_sync.stage_first*_reg/D}
    ingress_read_pointer       to      {u_ingress_fifo.u_read_pointer_sync.stage_first*_reg/D}
    egress_write_pointer       to      {u_egress_fifo.u_write_pointer_sync.stage_first*_reg/D}
    egress_read_pointer        to      {u_egress_fifo.u_read_pointer_sync.stage_first*_reg/D}
    settings_write_pointer     to      {u_settings_fifo.u_write_pointer_sync.stage_first*_reg/D}
    settings_read_pointer      to      {u_settings_fifo.u_read_pointer_sync.stage_first*_reg/D}
    ingress_words              from    {u_ingress_fifo.g_row*.word*_reg/CLK}
    egress_words               from    {u_egress_fifo.g_row*.word*_reg/CLK}
    settings_words             from    {u_settings_fifo.g_row*.word*_reg/CLK}
    status_data                from    {u_status_sync.held*_reg/CLK}
    status_handshake           from    {u_status_sync.request_reg/CLK u_status_sync.acknowledge_reg/CLK}
    ingress_overflow           from    {u_ingress.overflow_toggle_reg/CLK}
    egress_restart             from    {u_egress.restart_toggle_reg/CLK}
    lost_epoch                 from    {u_egress.lost_epoch*_reg/CLK}
    reader_epoch               to      {u_egress.u_epoch_sync.stage_first*_reg/D}
    mute                       from    {u_core.u_control.mute_reg/CLK}
    core_started               from    {core_started_reg/CLK}
    switch_enables             from    {u_clock_switch.enable_a_reg/CLK u_clock_switch.enable_b_reg/CLK}
    switch_select              from    {u_core.u_control.select_b_reg/CLK}
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Worst path of each crossing
# ----------------------------------------------------------------------------
set missing 0
puts [format "%-24s %-8s %-10s %-10s %9s %9s %9s %9s" crossing mode launch capture bound required arrival slack]
foreach {name side objects} $crossings {
    set pins [get_pins $objects]
    # A crossing is a path whose launch and capture clocks differ.
    set worst {}
    foreach path_end [find_timing_paths -$side $pins -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set launch  [get_name [get_property $path_end startpoint_clock]]
        set capture [get_name [get_property $path_end endpoint_clock]]
        if {$launch eq $capture || ($launch in {ref_a core_clk} && $capture in {ref_a core_clk})} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts [format "%-24s %-8s missing" $name $mode]
        incr missing
        continue
    }
    set launch  [get_name [get_property $worst startpoint_clock]]
    set capture [get_name [get_property $worst endpoint_clock]]
    # Bound of the constraints: the faster period for a Gray bus, else the capturing one
    set bound [get_property [get_clocks $capture] period]
    if {[string match *_pointer $name] || $name eq "reader_epoch"} {
        set bound [expr {min($bound, [get_property [get_clocks $launch] period])}]
    }
    puts [format "%-24s %-8s %-10s %-10s %9.3f %9s %9s %9s" $name $mode $launch $capture $bound \
        [ns [$worst data_required_time]] [ns [$worst data_arrival_time]] [ns [$worst slack]]]
}
if {$missing} {
    puts "crossings: $missing crossings without a path"
    exit 1
}
