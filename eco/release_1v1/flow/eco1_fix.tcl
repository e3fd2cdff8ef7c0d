# ============================================================================
# eco1_fix.tcl  Routing fixes of the ECO'd database
# ============================================================================
# Each fix below answers a violation that signoff's DRC found on a routed
# net that the router took as clean. The net loses its wire, a blockage on
# one layer covers the spot while the router lays it again, and the
# blockage goes before the database is written. A Metal2 blockage beside
# the pin's own via left a spacing violation that the router could not
# clear, so the fix blocks the Via2 cut instead.
source flow/config.tcl
source flow/nets.tcl
source flow/eco1_common.tcl
set_thread_count $thread_count

set input  $::env(INPUT)
set output $::env(OUTPUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------
#   instance                               pin   layer   blockage box (um)               finding
set fixes {
    u_core.u_control.clipped_seen_reg      SCE   Via2    {953.90 522.90 954.60 524.00}   {M2.b notch of 0.210 um between the Via1 and Via2 landings on the pin, run e3}
}

set blockages {}
foreach {name pin layer box finding} $fixes {
    set iterm [[find_instance $name] findITerm $pin]
    set net   [$iterm getNet]
    set wire  [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    lappend blockages [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
    puts "eco1 fix: [$net getName] on $name/$pin routed again round a $layer blockage: $finding"
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
route_released_nets $report_dir/${output}_drc.rpt

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
check_antennas -report_file $report_dir/${output}_antennas.txt
if {[ant::antenna_violation_count] > 0} {
    error "eco1 fix: the rerouted nets break the antenna rules"
}
write_db $build_dir/$output.odb
