# ============================================================================
# place_global.tcl  Global placement and scan chain stitching
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# Left to the placer, each read register sat 270 to 350 um from its A_DOUT
# pin, pulled towards its loads, and the macro output needed buffers to keep
# its load limit. Each register is found through its pin's net and placed in
# the first rows outside the macro's halo, in front of its pin, alternating
# between two rows so that neighbours do not overlap. The registers stay
# fixed through global placement and are legalized with the rest.
set rows {}
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    set row_orient($row_y) [$row getOrient]
    lappend rows $row_y
}
set rows [lsort -integer -unique $rows]
set row_pitch  [ord::microns_to_dbu $row_height]
set site_pitch [ord::microns_to_dbu $site_width]
set halo       [ord::microns_to_dbu $halo_hard]

set flop_masters [dict values $scan_swap]
proc read_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $::flop_masters} {
            return [$load getInst]
        }
    }
    return ""
}

set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # Pins face the core: the south edge when unmirrored, the north when MX.
    set faces {}
    if {[$inst getOrient] eq "MX"} {
        foreach y $rows {
            if {$y >= [$box yMax] + $halo} { lappend faces $y }
        }
        set faces [lrange $faces 0 1]
    } else {
        foreach y $rows {
            if {$y + $row_pitch <= [$box yMin] - $halo} { lappend faces $y }
        }
        set faces [lreverse [lrange $faces end-1 end]]
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set register [read_register $iterm]
        if {$register eq ""} continue
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
    }
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x register
        set width [[$register getMaster] getWidth]
        set x [expr {(($pin_x - $width / 2) / $site_pitch) * $site_pitch}]
        set y [lindex $faces [expr {$index % 2}]]
        $register setOrient $row_orient($y)
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend read_registers $register
        incr index
    }
}
puts "read registers: [llength $read_registers] placed at their macro pins"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven placement stays off: before stitching, the scan flops have
# unconnected scan data pins, and IHP placements with scan ran without it.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -density $place_density
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are cut by angle round the south-west corner, where the scan ports
# are. Each chain runs out through the first half of its sector and back
# through the second, in radial bands, so both of its ends lie near the
# ports and every hop is short.
set core    [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set band     [ord::microns_to_dbu $scan_band]

set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
    lappend flops [list [expr {atan2($y, $x)}] [expr {hypot($x, $y)}] $inst]
}
set flops [lsort -real -index 0 $flops]

proc radial_order {flops band outward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop angle radius inst
        set ring [expr {int($radius / $band)}]
        set sweep [expr {$ring % 2 ? -$angle : $angle}]
        lappend keyed [list $ring $sweep $inst]
    }
    set order [expr {$outward ? "-increasing" : "-decreasing"}]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

set and_master    [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[$block findBTerm test_mode] getNet]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set middle [expr {($first + $last) / 2}]
    set members [concat \
        [radial_order [lrange $flops $first $middle] $band 1] \
        [radial_order [lrange $flops [expr {$middle + 1}] $last] $band 0]]
    # A register clocked straight from a reference pin arrives 1.3 ns before
    # the rest of ref_a's port registers in shift (run s16), so none ends
    # a chain; it swaps places with its neighbour inside the chain.
    foreach {end inner} {0 1 end end-1} {
        if {[string match $scan_end_exclude [[lindex $members $end] getName]]} {
            set outer [lindex $members $end]
            lset members $end [lindex $members $inner]
            lset members $inner $outer
        }
    }
    lappend lengths [llength $members]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out leaves the RTL tied low. Its tie goes, and an AND with
    # test_mode passes the chain's last flop, so the port stays low in
    # operation.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$port getNet]
    foreach iterm [$output_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set gate [odb::dbInst_create $block $and_master "u_scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $output_net
    set pin_box [lindex [$port getBPins] 0]
    set pin_y [[$pin_box getBBox] yMin]
    $gate setLocation [expr {$origin_x + [ord::microns_to_dbu 20.0]}] $pin_y
    $gate setPlacementStatus PLACED
}
puts "scan: chains of [join $lengths {, }] flops"

set report [open $report_dir/4_scan_chains.txt w]
puts $report [format "%-10s %8s" chain flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    puts $report [format "%-10s %8d" $chain [lindex $lengths $chain]]
}
close $report

write_db $build_dir/4_place_global.odb
