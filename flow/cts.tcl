# ============================================================================
# cts.tcl  Clock trees of the core, bin and ring clocks
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/5_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_sdc [dict get $sdc_files func_a]
set_dont_use $synth_dont_use

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc place_near {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock switch at the reference pins
# ----------------------------------------------------------------------------
# Placement left the switch 400 um from ref_a and ref_b, and the tree builder
# moves an unfixed root driver to the middle of its sinks. The gates, the OR
# and the scan muxes go next to the pins and stay fixed from here on; the
# ref_b synchronizer's mux comes too, since ref_b's port net also feeds it.
set pin_box  [[lindex [[$block findBTerm ref_a] getBPins] 0] getBBox]
set switch_x [expr {[ord::dbu_to_microns [$pin_box xMin]] + $switch_offset_x}]
set switch_y [expr {[ord::dbu_to_microns [$core yMin]] + $switch_row * $row_height}]

#   cell                                      x offset   row
set switch_cells {
    u_clock_switch.u_gate_a.u_cell            -16.0      0
    u_clock_switch.u_gate_b.u_cell            -16.0      1
    u_clock_switch.u_clock_or.u_cell           -4.0      0
    u_clock_switch.u_core_mux.u_cell            2.0      0
    u_clock_switch.u_sync_b_clock_mux.u_cell  -30.0      1
}
foreach {name dx row} $switch_cells {
    place_near $name [expr {$switch_x + $dx}] [expr {$switch_y + $row * $row_height}]
}

# ref_a reaches ten pins, over the kit's fanout limit. The clock gate and the
# scan mux keep the port net; the switch's own registers and the three other
# scan muxes share one buffer beside the switch.
set core_path_pins {u_clock_switch.u_gate_a.u_cell/CLK u_clock_switch.u_core_mux.u_cell/A1}
set side_pins {}
foreach iterm [[$block findNet ref_a] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin ni $core_path_pins} {
        lappend side_pins $pin
    }
}
insert_buffer -buffer_cell $clock_buffer -net ref_a -load_pins $side_pins \
    -location [list [expr {$switch_x - 28.0}] [expr {$switch_y + 2 * $row_height}]] \
    -buffer_name ref_a_side_buffer -net_name ref_a_side

# ref_b drives its clock gate and the synchronizer's scan mux, and with no
# buffer at the port it failed the port buffer rule in run s07. The mux
# takes a buffer as ref_a's side pins do, so that both reference pins still
# reach u_core_mux through three cells of the same types.
insert_buffer -buffer_cell $clock_buffer -net ref_b -load_pins {u_clock_switch.u_sync_b_clock_mux.u_cell/A0} \
    -location [list [expr {$switch_x - 34.0}] [expr {$switch_y + 2 * $row_height}]] \
    -buffer_name ref_b_side_buffer -net_name ref_b_side

# The switch's own registers follow it: placed 550 um away, they left the
# ref_b synchronizer mux's clock net at a slew of 181 ps (limit 150 ps).
foreach inst [$block getInsts] {
    if {![string match u_clock_switch.* [$inst getName]]} continue
    if {![string match *dfrb* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    place_near [$inst getName] [expr {$switch_x - 24.0}] [expr {$switch_y + 3 * $row_height}]
}

detailed_placement
foreach {name dx row} $switch_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder balances macros against registers with long chains of
# delay buffers. The SRAM clock pins are taken off core_clk here and tapped
# into the finished tree below, earlier than their read registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clock_pins [$inst getName] [$iterm getNet]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
# The scan mux is a weak driver at the corner, and the tree builder would
# reach the middle of the core from it with a few long, slow wires. A fixed
# chain of large buffers carries core_clk north along the west side and then
# east, clear of the south macro row, to the middle of its sinks; the tree
# starts at the end of the chain.
# Buffer and net names must differ: insert_buffer appends the same number to
# both, and a netlist with an instance and a net of one name is unreadable
# by Yosys and leaves the net's SPEF nodes read as instance pins.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set centre_x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
set centre_y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
set start_x  [expr {$switch_x + 8.0}]
set start_y  [expr {$switch_y + $row_height}]
set trunk_length [expr {abs($centre_y - $start_y) + abs($centre_x - $start_x)}]
set trunk_count  [expr {int(ceil($trunk_length / $trunk_step))}]

set trunk_net core_clk
set trunk_cells {}
for {set i 0} {$i <= $trunk_count} {incr i} {
    set along [expr {$i * $trunk_length / $trunk_count}]
    if {$along <= $centre_y - $start_y} {
        set location [list $start_x [expr {$start_y + $along}]]
    } else {
        set location [list [expr {$start_x + $along - ($centre_y - $start_y)}] $centre_y]
    }
    set loads {}
    foreach iterm [[$block findNet $trunk_net] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    insert_buffer -buffer_cell $clock_root_buffer -net $trunk_net -load_pins $loads -location $location \
        -buffer_name core_clk_trunk_buffer_$i -net_name core_clk_trunk_$i
    set load_iterm [[$block findInst [file dirname [lindex $loads 0]]] findITerm [file tail [lindex $loads 0]]]
    set trunk_net [[$load_iterm getNet] getName]
    foreach iterm [[$load_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend trunk_cells [[$iterm getInst] getName]
        }
    }
}
puts [format "trunk: %d buffers over %.0f um to (%.0f, %.0f)" [llength $trunk_cells] $trunk_length $centre_x $centre_y]

detailed_placement
# insert_buffer marks its cells as timing repair, and the tree builder
# skips a net whose driver is such a cell of its own buffer list.
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
    [$block findInst $name] setSourceType NETLIST
}

# The forward and backward pass gates clock four fifths of the core's
# registers behind a gate delay and a deep tree of their own. They take
# their clock early_gate_stage trunk stages before the last, ahead of every
# other sink, through one more buffer placed between them. With the smaller
# leaves the forward pass registers arrived 0.2 ns after the median from
# the last stage but one (run c12), and release 1.2 takes the stage before.
set early_net [[[$block findInst [lindex $trunk_cells end-$early_gate_stage]] findITerm X] getNet]
set gate_pins {}
set sum_x 0.0
set sum_y 0.0
foreach name $early_gates {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $early_net
    lappend gate_pins $name/CLK
    lassign [[$block findInst $name] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $early_gates]
insert_buffer -buffer_cell $clock_root_buffer -net [$early_net getName] -load_pins $gate_pins \
    -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]] \
    -buffer_name early_gate_clock_buffer -net_name early_gate_clock
detailed_placement

# Every other gate of the core clock hangs on a tree of its own from the
# same trunk stage. Hung on the leaves of the common tree, the gates put
# their registers a gate and a gated tree behind the rest: AVG1's read
# registers arrived 0.5 ns after the median register in run c9.
set gate_pins {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set iterm [$inst findITerm CLK]
    if {[[$iterm getNet] getName] ne $trunk_net} continue
    $iterm disconnect
    $iterm connect $early_net
    lappend gate_pins [$inst getName]/CLK
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $gate_pins]
insert_buffer -buffer_cell $clock_root_buffer -net [$early_net getName] -load_pins $gate_pins \
    -location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]] \
    -buffer_name gate_clock_buffer -net_name gate_clock
foreach candidate [$block getInsts] {
    if {[string match gate_clock_buffer* [$candidate getName]]} {
        set gate_clock_buffer $candidate
    }
}
detailed_placement
$gate_clock_buffer setPlacementStatus FIRM
$gate_clock_buffer setSourceType NETLIST
set gate_clock_net [[$gate_clock_buffer findITerm X] getNet]
puts "gate clock: $count gates on [$gate_clock_net getName]"

# ----------------------------------------------------------------------------
# AVG channel
# ----------------------------------------------------------------------------
# The channel between AVG0 and AVG1 opens only to the east. The builder
# reached its registers from branch buffers south of AVG1, and the routed
# wires round the macro put them 0.4 ns late in run s06. They get a tree of
# their own from a buffer at the channel's mouth.
set upper_box [[$block findInst u_core.u_avg0.u_macro] getBBox]
set lower_box [[$block findInst u_core.u_avg1.u_macro] getBBox]
set channel_pins {}
foreach iterm [[$block findNet $trunk_net] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x < [$upper_box xMax] && $y > [$lower_box yMax] && $y < [$upper_box yMin]} {
        lappend channel_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set mouth_inset 20.0
set mouth_x [expr {[ord::dbu_to_microns [$lower_box xMax]] - $mouth_inset}]
set mouth_y [ord::dbu_to_microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]]
insert_buffer -buffer_cell $clock_root_buffer -net $trunk_net -load_pins $channel_pins \
    -location [list $mouth_x $mouth_y] -buffer_name channel_clock_buffer -net_name channel_clock
detailed_placement
set first_pin [lindex $channel_pins 0]
set channel_net [[[$block findInst [file dirname $first_pin]] findITerm [file tail $first_pin]] getNet]
foreach iterm [$channel_net getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus FIRM
        [$iterm getInst] setSourceType NETLIST
    }
}
puts [format "channel: %d sinks on %s from (%.0f, %.0f)" [llength $channel_pins] [$channel_net getName] $mouth_x $mouth_y]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# One tree for each clock root below the muxes, and one for each clock gate
# output. The reference nets stay unbuffered, since a tree there would
# lengthen the core clock's insertion.
set clock_nets [list $trunk_net [$channel_net getName] [$gate_clock_net getName] bin_clock ring_clock]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[string match u_clock_switch.* [$inst getName]]} continue
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}

clock_tree_synthesis -clk_nets [join $clock_nets " "] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -dont_use_dummy_load \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Fanout of the tree roots
# ----------------------------------------------------------------------------
# The builder's root buffer of a small tree can drive 16 or 32 branches, two
# or four times the kit's limit (32 at the AVG channel's root in run s07).
# Copies of that buffer, placed beside it on the same input net, take the
# branches in strips from west to east, at most the limit each.
set split_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $clock_buffers} continue
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL"} continue
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $clock_fanout_limit} continue
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
        set moved [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name  [$inst getName]_split
        if {$group > 1} {
            append name _$group
        }
        set copy  [odb::dbInst_create $block $master $name]
        set net   [odb::dbNet_create $block ${name}_net]
        $net setSigType [$output_net getSigType]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $net
        foreach load $moved {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr split_count
    }
}
puts "tree roots split: $split_count"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf of a common register beside it, or the
# net above where the leaf is full, which brings the macro's edge with the
# common registers and ahead of its gated read registers. Taps one level
# above the leaf put GAIN's clock pin 0.4 ns ahead of the median register
# in run c14, and its address and data paths lost that time.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

# The read register nearest the macro's clock pin picks the tap, and the
# tap buffer sits between the two. Taps taken at read_data[0] ran 400 um of
# parent wire to a buffer at the channel's end, which put AVG1's clock pin
# 0.47 ns after the common registers on routed wires.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The read registers sit behind the wrappers' read gates, so the tap takes
# the leaf of the nearest register whose clock passes no gate; a gated net
# would stop the macro's clock.
set core_mux [$block findInst u_clock_switch.u_core_mux.u_cell]
set tap_report {}
foreach {name old_net} $sram_clock_pins {
    set wrapper [string range $name 0 end-[string length .u_macro]]
    lassign [[[$block findInst $name] findITerm A_CLK] getAvgXY] found pin_x pin_y
    set nearby {}
    foreach inst [$block getInsts] {
        if {![string match *dfrb* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    set register NULL
    foreach entry [lsort -integer -index 0 $nearby] {
        set candidate [lindex $entry 1]
        if {[clock_source [$candidate findITerm CLK]] eq $core_mux} {
            set register $candidate
            break
        }
    }
    if {$register eq "NULL"} {
        error "cts: no ungated core register near $name"
    }
    set clock_sink $register
    set leaf_net [[$clock_sink findITerm CLK] getNet]
    set leaf_driver [lindex [$leaf_net getITerms] 0]
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver $iterm
        }
    }
    set parent_net [[[$leaf_driver getInst] findITerm A] getNet]
    set tap $leaf_net
    set level leaf
    if {[load_count $leaf_net] >= $clock_fanout_limit} {
        set tap $parent_net
        set level parent
    }
    if {$tap eq "NULL" || [load_count $tap] >= $clock_fanout_limit} {
        error "cts: no tap with a free load for $name"
    }
    [[$block findInst $name] findITerm A_CLK] connect $tap
    lappend tap_report [format "%-26s %-7s %s" $name $level [$tap getName]]

    # AVG0 and AVG1 share one tap net whose wire to both macros gave their
    # clock pins a 0.71 ns slew. Each macro's clock pin gets its own buffer
    # beside its read registers, at the pin side.
    set sram_name [lindex [split $wrapper .] end]
    lassign [$register getLocation] x y
    set x [expr {($x + $pin_x) / 2}]
    set y [expr {($y + $pin_y) / 2}]
    insert_buffer -buffer_cell $clock_buffer -net [$tap getName] -load_pins [list $name/A_CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${sram_name}_clock_buffer -net_name ${sram_name}_clock
}

# ----------------------------------------------------------------------------
# Clock buffer sizes
# ----------------------------------------------------------------------------
# The builder sizes every buffer of the tree for its largest branch, which
# left 820 buf_16 in release 1.1, most of them driving five to eight flops.
# Each buffer that the builder or the SRAM taps placed takes the smallest
# size whose loads see a slew within the target on placement wires at the
# slow corner. Leaves go first, so that each level is sized for the inputs
# of the level below. Branches keep buf_8 at least: buf_2 branches met the
# slew target but took insertion to 3.49 ns over their long wires. Levels
# above the first keep the builder's sizes, which took 0.09 ns off the
# insertion of a tree with every branch sized.
estimate_parasitics -placement

proc clock_buffer_height {inst heights} {
    set height 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $heights [$load getName]]} {
            set height [expr {max($height, [dict get $heights [$load getName]] + 1)}]
        }
    }
    return $height
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set sized_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {[$inst findITerm X] eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} continue
    dict set sized_buffers [$inst getName] 0
}
for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    dict for {name height} $sized_buffers {
        set new [clock_buffer_height [$block findInst $name] $sized_buffers]
        if {$new != $height} {
            dict set sized_buffers $name $new
            set changed 1
        }
    }
    if {!$changed} break
}

set size_count [dict create]
foreach {name height} [lsort -integer -index 1 -stride 2 $sized_buffers] {
    set inst  [$block findInst $name]
    set sizes [expr {$height == 0 ? $clock_leaf_sizes : $clock_branch_sizes}]
    if {$height > $clock_sized_height} {
        set sizes {}
    }
    foreach size $sizes {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
        if {[load_slew $inst] <= $clock_slew_target} break
    }
    dict incr size_count "[[$inst getMaster] getName] level $height"
}
dict for {key count} $size_count {
    puts [format "clock buffers: %-28s %5d" $key $count]
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# Where the builder's tree is shallow it ends a level or two above the
# other leaves, or hangs a register on a branch, and those registers arrive
# up to 0.5 ns ahead of the median (the phase copies in run c11). The
# registers of a clock net that arrive more than the limit ahead of their
# clock's median get a delay buffer on that net, which keeps each register
# on its own clock.
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc pin_clock {iterm} {
    set clocks [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clocks]
    return [get_property [lindex $clocks 0] full_name]
}

# Arrivals count from the ports through the built tree, as the clock
# measurement and repair read them.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func_a]
estimate_parasitics -placement
set arrivals [dict create]
foreach inst [$block getInsts] {
    if {![string match *dfrb* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend arrivals [pin_clock $iterm] [pin_arrival $iterm]
}
set median [dict create]
dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    dict set median $clock [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set early_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match *dfrb* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $clock_buffer_sizes} continue
    set early {}
    foreach iterm $registers {
        if {[pin_arrival $iterm] < [dict get $median [pin_clock $iterm]] - $clock_leaf_early} {
            lappend early $iterm
        }
    }
    if {[llength $early]} {
        lappend early_leaves [list $net $driver $early]
    }
}

# A net can hang registers far apart on one branch, so its early registers
# are split into groups of one cluster diameter, each with its own delay
# buffer. One buffer for five registers over 700 um gave 164 ps of clock-pin
# slew at typical in run s27.
proc location_groups {iterms diameter} {
    set groups {}
    foreach iterm [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $iterms] {
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set group 0} {$group < [llength $groups]} {incr group} {
            lassign [lindex $groups $group 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $diameter} {
                lset groups $group 1 [concat [lindex $groups $group 1] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list [list $x $y] [list $iterm]]
        }
    }
    return [lmap group $groups {lindex $group 1}]
}

set group_diameter [ord::microns_to_dbu $clock_cluster_diameter]
set grouped_leaves {}
foreach leaf $early_leaves {
    lassign $leaf net driver loads
    foreach group [location_groups $loads $group_diameter] {
        lappend grouped_leaves [list $net $driver $group]
    }
}

set delay_master [[ord::get_db] findMaster [lindex $clock_leaf_sizes 0]]
set index 0
foreach leaf $grouped_leaves {
    lassign $leaf net driver loads
    set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$index]
    set output [odb::dbNet_create $block clock_delay_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    # Placed at its loads: a delay buffer left at a branch buffer drove a
    # long wire and gave 165 ps of clock-pin slew at typical in run s16.
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "early leaves: $index delay buffers"


detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
set report [open $report_dir/6_clock_taps.txt w]
puts $report [join $tap_report "\n"]
close $report

write_db $build_dir/6_1_tree.odb
