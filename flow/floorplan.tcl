# ============================================================================
# floorplan.tcl  Outline, macros, pins and scan flops of the BLC block
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set db    [ord::get_db]

# ABC leaves buffers on some high-fanout nets; repair_design rebuffers them
# after placement from real distances.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin before the grid exists (scan_replace
# crashes on IHP once the grid is built). The first stage of each
# synchronizer stays a plain flop, so no chain can end on it.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue
    set name [$inst getName]
    if {[string match $scan_exclude $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_swap $master_name]]
    set scan_inst   [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan: $swapped flops replaced, [llength $kept] synchronizer first stages kept"

set tie_high_pin [get_lib_pins */[join $tie_high /]]
set tie_low_pin  [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 5 $tie_high_pin
repair_tie_fanout -separation 5 $tie_low_pin

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Core area is the cell area with scan flops, plus the macro area, over the
# starting utilization; the long side runs east to west. The outline is
# frozen at release 1.3's, so later cells raise the utilization instead.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$row_height * $core_rows}]
set core_width  [expr {$site_width * $core_sites}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# place_macro moves a macro by up to one track to put its pins on the
# Metal2 grid, so east-flush banks start one track inside the core edge.
proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

foreach {pattern master_name place orient} $macro_plan {
    set found [$block findInst $pattern]
    if {$found eq "NULL" || [[$found getMaster] getName] ne $master_name} {
        error "floorplan: no $master_name instance named $pattern"
    }
    set width  [ord::dbu_to_microns [[$found getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$found getMaster] getHeight]]
    set east   [expr {$core_x1 - $width - $track_pitch_x}]
    switch $place {
        north_west { set location [list $core_x0 [expr {$core_y1 - $height}]] }
        under_avg0 { set location [list [lindex $avg0 0] [expr {[lindex $avg0 1] - $bank_channel - $height}]] }
        north_mid  { set location [list [expr {[lindex $avg0 2] + $macro_gap}] [expr {$core_y1 - $height}]] }
        north_east { set location [list $east [expr {$core_y1 - $height}]] }
        under_tbl0 { set location [list [lindex $tbl0 0] [expr {[lindex $tbl0 1] - $bank_channel - $height}]] }
        south_east { set location [list $east $core_y0] }
        south_mid  { set location [list [expr {[lindex $scr1 0] - $macro_gap - $width}] $core_y0] }
    }
    place_macro -macro_name $pattern -location $location -orientation $orient
    set box [macro_box $pattern]
    switch $place {
        north_west { set avg0 $box }
        under_avg0 { set avg1 $box }
        north_east { set tbl0 $box }
        south_east { set scr1 $box }
        south_mid  { set scr0 $box }
    }
    set inside [$found getBBox]
    set core   [$block getCoreArea]
    if {[$inside xMin] < [$core xMin] || [$inside yMin] < [$core yMin] ||
        [$inside xMax] > [$core xMax] || [$inside yMax] > [$core yMax]} {
        error "floorplan: $pattern lies outside the core"
    }
    puts [format "macro: %-24s %-3s %9.3f %9.3f %9.3f %9.3f" $pattern $orient {*}$box]
}

if {[lindex $scr0 0] - $core_x0 < [lindex $corner_block 0] + $macro_gap} {
    error "floorplan: SCR0 leaves no room for the south-west corner block"
}

# Rows end at a hard halo round every macro, so neither cells nor rails
# reach its pins. The bank channels carry no soft blockage: one on each pin
# side took 32 um of a 70 um channel, and the placer put the averager and
# table logic south of AVG1 and TBL1, whose nets then ran round the banks.
cut_rows -halo_width_x $halo_hard -halo_width_y $halo_hard

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/pins.tcl

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "%-22s %12.1f um2" "cell area with scan" $cell_area]
puts $report [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %12.1f um x %.1f um" "core" $core_width $core_height]
puts $report [format "%-22s %12.1f um x %.1f um" "die" $die_width $die_height]
puts $report [format "%-22s %12.3f" "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-22s %12d" "scan flops" $swapped]
puts $report [format "%-22s %12d" "plain first stages" [llength $kept]]
close $report

write_db $build_dir/2_floorplan.odb
