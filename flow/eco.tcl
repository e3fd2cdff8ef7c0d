# ============================================================================
# eco.tcl  Timing and slew repair of one mode on routed wires
# ============================================================================
# Each mode's session starts from the database of the one before. Repairs
# are timed on its extracted wires at both corners; only nets whose pins
# were added, moved or resized lose their wires and are routed again.
source flow/config.tcl
source flow/parasitics.tcl
source flow/nets.tcl
set_thread_count $thread_count

set mode   $::env(MODE)
set input  $::env(INPUT)
set output $::env(OUTPUT)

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
read_sdc [dict get $sdc_files $mode]
set_max_transition $repair_max_transition [current_design]
set_dont_use $synth_dont_use

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_slack {step} {
    puts "$step: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\
        hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The input's wires were extracted in a session of their own. Placement
# estimates beside the SPEF stop repair (EST-0104), so nets that repair
# changes fall back to wire-load models until they are routed (EST-0027).
read_corner_spefs $report_dir/$input
report_slack "routed"
set before [net_shapes]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Macro output loads
# ----------------------------------------------------------------------------
# Repair cannot see the routed load of a net on a macro pin, since such nets
# lose their wires below. Run s17 routed SCR0 A_DOUT[36] at 79.9 fF against
# the pin's 64 fF, where placement had estimated 50.6 fF. A macro output
# whose extracted load at the slow corner passes the repair bound hands
# its loads to a buffer beside its pin, which repair then leaves in place.
proc net_load {name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "eco: no load read for net $name"
    }
    return [expr {$high eq "" ? $low : $high}]
}

remove_fillers
set block [ord::get_db_block]
set output_bound [expr {$macro_output_load_limit * (1.0 - $eco_cap_margin / 100.0)}]
set output_master [[ord::get_db] findMaster $macro_output_buffer]
set output_index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_output_buffer_*]]
set output_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set load [net_load [$net getName]]
        if {$load <= $output_bound} continue
        set buffer [odb::dbInst_create $block $output_master macro_output_buffer_$output_index]
        set buffered [odb::dbNet_create $block macro_output_net_$output_index]
        foreach sink [$net getITerms] {
            if {$sink eq $iterm} continue
            $sink disconnect
            $sink connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        set pin [$iterm getBBox]
        $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend output_buffers $buffer
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] [format %.1f [expr {$load * 1000}]] fF,\
            buffered by macro_output_buffer_$output_index"
        incr output_index
    }
}

# The buffers are legalized at once, every other cell held. Left over the
# macro's edge, they made the refresh route below congest and drop the
# extracted wires of many nets, which read 0.9 ns of false setup slack and
# 0.4 ns of false hold misses (run s19).
if {[llength $output_buffers]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $output_buffers $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The router cannot read back its own off-grid access to the SRAM pins and
# the block pins (DRT-1010, non-orthogonal wire), and the resizer cannot
# build a tree from it either (RSZ-0074). Every net on a macro pin or a port
# therefore loses its wire before repair and is routed again.
set off_grid_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        lappend off_grid_nets [$iterm getNet]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    lappend off_grid_nets [$bterm getNet]
}
set off_grid_count 0
foreach net $off_grid_nets {
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr off_grid_count
    }
}

# The router keeps the gcells of its last congested route as markers in the
# block, and each later -congestion_report_file writes them out as its own.
# All three ECO reports of run s11 held the markers of two refresh routes
# in round 1, so they are cleared before every route.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# The resizer reads routed nets through the global router, whose data a
# session that only reads the database leaves empty. Setup repair then
# crashed in run s08 (signal 11 in getPinGridPositions, and in the router's
# callback for a resized cell). A global route before each repair step fills
# that data, after nets changed by the step before have lost their wires.
proc refresh_routes {before} {
    release_changed_nets $before
    clear_route_markers
    global_route -allow_congestion
}
refresh_routes $before

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
    -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilization
report_slack "after repair_design"
if {[dict get $repair_setup $mode]} {
    refresh_routes $before
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent \
        -max_utilization $repair_max_utilization
    report_slack "after setup repair"
}
refresh_routes $before
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_max_utilization
report_slack "after hold repair"

# Setup repair sizes up the loads of SRAM outputs, and hold repair puts
# delay cells on SRAM inputs, so both limits are repaired once more. Run
# s06 missed 64 fF by 4 fF and the input slew limit by 0.10 ns without it.
refresh_routes $before
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
    -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilization
report_slack "after the last repair_design"

# Cells that repair left alone are locked, so that legalization moves only
# new and resized cells and their neighbours keep their wires.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires, new nets have none
set touched [expr {[release_changed_nets $before] + $off_grid_count}]
puts "eco: $touched nets to route again"

# The router writes the report only when this route overflows.
clear_route_markers
file delete -force $report_dir/${output}_congestion.rpt

# A full global route gives every net fresh guides. The incremental one
# kept guides that missed moved hold buffers, and repair stopped on them in
# the next mode's session (RSZ-0074).
global_route -allow_congestion -congestion_report_file $report_dir/${output}_congestion.rpt

# ----------------------------------------------------------------------------
# Route, antennas and fill
# ----------------------------------------------------------------------------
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
