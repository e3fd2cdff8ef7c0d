# ============================================================================
# eco1_repair.tcl  Repair of the release 1.1 paths in one mode
# ============================================================================
# Every release 1.0 cell and every net that the ECO left alone is marked
# dont-touch, so that repair can size and buffer only the new cells and the
# nets that gained or lost a pin. Nets are timed on a fresh global route.
source flow/config.tcl
source flow/eco1_common.tcl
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

# ----------------------------------------------------------------------------
# Scope of repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set new_cells [eco_cells]
set changed [eco_nets $new_cells]
set frozen_cells 0
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    $inst setDoNotTouch 1
    incr frozen_cells
}
set frozen_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net setDoNotTouch 1
    incr frozen_nets
}
puts "eco1: [llength $new_cells] new cells and [dict size $changed] changed nets open to repair,\
    $frozen_cells cells and $frozen_nets nets dont-touch"

# The changed nets lose their 1.0 wires here. The global router builds a
# routed net's tree from its wires, which miss the new pins, and repair then
# stopped on such a reset net (RSZ-0074) in the first trial on a routed
# database.
set released 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr released
    }
}
puts "eco1: $released changed nets lose their wires"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -allow_congestion
estimate_parasitics -global_routing
report_eco_paths "before repair" $new_cells

# Slew, capacitance and wire length of the new and changed nets. Setup and
# hold repair stay out: with 1.0 paths dont-touch, hold repair stopped on a
# 1.0 buffer (RSZ-3009) in the first trial, and the new paths are judged on
# extracted wires after the route instead.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -max_wire_length $repair_max_wire_length
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_eco_paths "after repair" [eco_cells]

# ----------------------------------------------------------------------------
# Legalization of repair cells
# ----------------------------------------------------------------------------
set added {}
foreach inst [eco_cells] {
    if {$inst ni $new_cells} {
        lappend added $inst
    }
}
set resized [overlapping_cells $new_cells]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
puts "eco1: repair added [llength $added] cells and resized [llength $resized] that no longer fit"
set moved [concat $added $resized]
if {[llength $moved]} {
    set removed [place_in_gaps $moved]
    puts "eco1: $removed fillers removed under the repair cells"
    check_placement -verbose
    filler_placement $fill_cells
}
global_connect
write_db $build_dir/$output.odb
