# ============================================================================
# close.tcl  Useful skew and early clock sinks after the ECO
# ============================================================================
# The ECO rounds stall on a few long multiplier paths: repair_timing gains
# on its estimates and loses the gain once the changed nets are routed. A
# register that ends such a path, and has room on its output and hold
# paths, takes its clock through one or more leaf buffers instead, so its
# capture edge comes later. A core_clk register that the tree reaches more
# than the skew limit ahead of the latest sink takes leaf buffers in the
# same way. Only the new buffers and the nets on their pins are placed and
# routed again.
source flow/config.tcl
source flow/parasitics.tcl
source flow/nets.tcl
set_thread_count $thread_count

set input  $::env(INPUT)
set output $::env(OUTPUT)

# These settings belong to this stage alone; config.tcl feeds every stage.
#   setting                 value
set close_setup_target      0.30
set close_output_room       0.50
set close_hold_room         0.15
set close_skew_buffer       sg13g2_buf_2
set close_buffers_per_pin   3
set close_skew_limit        0.55
set close_early_output_room 0.30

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
read_db $build_dir/$input.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func_a]
set_dont_use $synth_dont_use

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_slack {step} {
    puts "$step: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
        hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}

read_corner_spefs $report_dir/$input
report_slack "routed"
set before [net_shapes]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Candidate registers
# ----------------------------------------------------------------------------
proc pin_named {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc worst_slack {paths} {
    set worst 1.0
    foreach path_end $paths {
        set worst [expr {min($worst, [$path_end slack] * 1e9)}]
    }
    return $worst
}

# Output room is the worst setup slack from Q; hold room is the worst hold
# slack at D and SCD over both corners, since the later edge eats into it.
proc register_room {name} {
    set output [worst_slack [find_timing_paths -through [pin_named $name/Q] -path_delay max \
                                 -group_path_count 1]]
    set hold 1.0
    foreach pin {D SCD} {
        set hold [expr {min($hold, [worst_slack [find_timing_paths -to [pin_named $name/$pin] \
                                                 -path_delay min -group_path_count 1]])}]
    }
    return [list $output $hold]
}

# Each search frees the path ends of the one before, so the endpoints are
# collected before their rooms are searched.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $close_setup_target -sort_by_slack] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set register [$pin instance]
    set db_register([get_full_name $register]) [sta::sta_to_db_inst $register]
    lappend endpoints [list [get_full_name $register] [expr {[$path_end slack] * 1e9}]]
}
set candidates {}
foreach endpoint $endpoints {
    lassign $endpoint name slack
    lassign [register_room $name] room hold
    puts [format "close: %-72s setup %.3f output %.3f hold %.3f" $name $slack $room $hold]
    if {$room < $close_setup_target + $close_output_room || $hold < $close_hold_room} continue
    lappend candidates $name
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# Each buffer goes beside its register, and a register gets another only
# while its setup is under the target and its rooms hold.
set buffer_master [[ord::get_db] findMaster $close_skew_buffer]
set added {}
set index 0
foreach name $candidates {
    set register $db_register($name)
    lassign [$register getLocation] x y
    for {set count 1} {$count <= $close_buffers_per_pin} {incr count} {
        set clock_net [[$register findITerm CLK] getNet]
        insert_buffer -buffer_cell $close_skew_buffer -net [$clock_net getName] \
            -load_pins [list [pin_named $name/CLK]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name close_skew_buffer_$index -net_name close_skew_net_$index
        # insert_buffer appends a number to the names it is given, so the
        # buffer is found as the new driver of the register's clock pin.
        foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend added [$iterm getInst] }
        }
        incr index
        # The new leaf nets have no extracted wires and are timed without
        # them until the final extraction; they span a few microns.
        set slack [worst_slack [find_timing_paths -to [pin_named $name/D] -path_delay max -group_path_count 1]]
        lassign [register_room $name] room hold
        puts [format "close: %-72s buffer %d setup %.3f output %.3f hold %.3f" $name $count $slack $room $hold]
        if {$slack >= $close_setup_target || $room < $close_setup_target + $close_output_room
            || $hold < $close_hold_room} break
    }
}
puts "close: [llength $candidates] registers, [llength $added] leaf buffers"

# ----------------------------------------------------------------------------
# Early clock sinks
# ----------------------------------------------------------------------------
# The plan's core_clk skew budget is 0.6 ns over every register and SRAM
# clock pin. The limit here keeps 50 ps for the extraction of the new leaf
# nets. Arrivals are the late rising edge at the slow corner, as the clock
# measurement takes them.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

set core_sinks [all_registers -clock_pins -clock core_clk]
foreach pin [get_pins -hierarchical */A_CLK] {
    if {$pin ni $core_sinks} {
        lappend core_sinks $pin
    }
}
sta::worst_slack_cmd max
set latest 0.0
set early_sinks {}
foreach pin $core_sinks {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set latest [expr {max($latest, $arrival)}]
    set register [$pin instance]
    if {[get_property $pin lib_pin_name] eq "CLK"
        && ![string match sg13g2_slgcp* [get_property [get_lib_cells -of_objects $register] name]]} {
        set db_register([get_full_name $register]) [sta::sta_to_db_inst $register]
        lappend early_sinks [list [get_full_name $register] $arrival]
    }
}
set floor [expr {$latest - $close_skew_limit}]
puts [format "close: latest core_clk sink %.3f, floor %.3f" $latest $floor]

set early_count 0
foreach sink $early_sinks {
    lassign $sink name arrival
    if {$arrival >= $floor} continue
    lassign [register_room $name] room hold
    puts [format "close: %-72s early %.3f output %.3f hold %.3f" $name $arrival $room $hold]
    if {$room < $close_early_output_room || $hold < $close_hold_room} continue
    incr early_count
    set register $db_register($name)
    lassign [$register getLocation] x y
    for {set count 1} {$count <= $close_buffers_per_pin} {incr count} {
        set clock_net [[$register findITerm CLK] getNet]
        insert_buffer -buffer_cell $close_skew_buffer -net [$clock_net getName] \
            -load_pins [list [pin_named $name/CLK]] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name close_early_buffer_$index -net_name close_early_net_$index
        foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend added [$iterm getInst] }
        }
        incr index
        # Arrivals are read from the last timing update, which an insertion
        # does not start.
        sta::worst_slack_cmd max
        set arrival [rise_arrival [pin_named $name/CLK]]
        lassign [register_room $name] room hold
        puts [format "close: %-72s buffer %d early %.3f output %.3f hold %.3f" $name $count $arrival $room $hold]
        if {$arrival >= $floor || $room < $close_early_output_room || $hold < $close_hold_room} break
    }
}
puts "close: $early_count early registers, [llength $added] leaf buffers in all"

# ----------------------------------------------------------------------------
# Placement and route of the new buffers
# ----------------------------------------------------------------------------
remove_fillers
foreach inst $added {
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched [release_changed_nets $before]
puts "close: $touched nets to route again"
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -allow_congestion -congestion_report_file $report_dir/${output}_congestion.rpt
if {$touched > 0} {
    route_released_nets $report_dir/${output}_drc.rpt
}
for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
    check_antennas -report_file $report_dir/${output}_antennas_$round.txt
    set violations [ant::antenna_violation_count]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    set before [net_shapes]
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement -verbose
    puts "antenna round $round: [release_changed_nets $before] nets to route again"
    route_released_nets $report_dir/${output}_drc_$round.rpt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/$output.odb
