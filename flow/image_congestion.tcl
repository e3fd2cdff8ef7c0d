# ============================================================================
# image_congestion.tcl  Routing congestion map of the final block
# ============================================================================
# The congestion map exists only in the session that ran the global route,
# and it is filled when first drawn. So the final database is routed
# globally again with the flow's settings, drawn, and its gcells dumped.
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/final.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Picture and gcell table
# ----------------------------------------------------------------------------
gui::set_heatmap Routing ShowLegend 1
set shown {}
foreach control {Layers/* Nets/* Instances/Physical/*} {
    lappend shown -display_option [list $control false]
}
lappend shown -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 800 {*}$shown $report_dir/final_congestion.png
gui::dump_heatmap Routing $report_dir/final_congestion.csv

# Gcells under a macro read full, so the summary counts only the others.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                             [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set handle [open $report_dir/final_congestion.csv r]
gets $handle
set count 0
set over_80 0
set worst 0.0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set covered 0
    foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    incr count
    if {$value > $worst} {
        set worst $value
    }
    if {$value > 80.0} {
        incr over_80
    }
}
close $handle
if {$count == 0} {
    error "congestion: no gcells read from $report_dir/final_congestion.csv"
}
puts [format "congestion: %d gcells outside the macros, worst %.1f%%, %d over 80%%" $count $worst $over_80]
