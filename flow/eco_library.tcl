# ============================================================================
# eco_library.tcl  Netlist queries and edits for routed-database ECOs
# ============================================================================
# Kept from the release 1.1 ECO for later ones. No flow stage sources it.
# The caller sources flow/config.tcl first and sets build_dir.
set fanout_limit   8
set fill_window_um 12.0
set buffer_pattern {^sg13g2_(buf_[0-9]+|dlygate\w+)$}
set scan_masters   [dict values $scan_swap]
set eco_fanout_buffer sg13g2_buf_2
set eco_new_names  {}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Bus bits are stored with escaped brackets; a name is tried both ways.
proc find_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc net_of_register {name pin} {
    return [[[find_instance $name] findITerm $pin] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver_location {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

# First net up a buffer tree whose driver is not a buffer
proc tree_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Every net of the buffer tree below a root, the root included
proc tree_nets {root} {
    set nets [list $root]
    for {set k 0} {$k < [llength $nets]} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# Loads under the fanout limit
# ----------------------------------------------------------------------------
set ::eco_touched_nets {}

# The new load joins the tree branch with a free load nearest to its cell.
# With 'tree', the branch may lie anywhere below the net's root; otherwise
# the tree starts at the net itself.
proc attach_load {net iterm {scope net}} {
    set start [expr {$scope eq "tree" ? [tree_root $net] : $net}]
    set here  [[$iterm getInst] getLocation]
    set best  NULL
    foreach branch [tree_nets $start] {
        if {[load_count $branch] >= $::fanout_limit} continue
        set reach [distance $here [net_driver_location $branch]]
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $branch
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} {
        set best [split_for_load $start $here]
    }
    $iterm connect $best
    lappend ::eco_touched_nets $best
    return $best
}

# A net at the fanout limit with no buffer tree gets a buffer beside the new
# load. The buffer takes one existing load, a logic input nearest to it, so
# that the net keeps its count.
set ::eco_buffers {}
proc split_for_load {net here} {
    set block [ord::get_db_block]
    set moved NULL
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$load getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
        if {[$inst getName] in $::eco_new_names} continue
        set reach [distance $here [$inst getLocation]]
        if {$moved eq "NULL" || $reach < $moved_reach} {
            set moved $load
            set moved_reach $reach
        }
    }
    if {$moved eq "NULL"} {
        error "eco: [$net getName] has no load that a buffer can take"
    }
    set index  [llength $::eco_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_fanout_buffer] eco_fanout_buffer_$index]
    set output [odb::dbNet_create $block eco_fanout_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $moved disconnect
    $moved connect $output
    lassign $here x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_buffers $buffer
    lappend ::eco_new_names [$buffer getName]
    lappend ::eco_touched_nets $net $output
    puts "eco: [$net getName] at the fanout limit, [$buffer getName] takes\
        [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $output
}

# A clock pin joins a leaf of its sibling's tree: a net below the same root
# whose loads are all registers, so that no gated leaf and no net that
# feeds clock gates is taken. The nearest such leaf with a free load within
# reach is used. Where none is, a new leaf buffer of the sibling leaf's
# master hangs on that leaf's own driver net beside the register. Run e4
# hung ring_status[41] on a ring_clock net that feeds the settings queue's
# clock gates, 285 um away, which delayed their rows by 37 ps.
set leaf_reach_um 250.0

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"
                  && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

proc attach_clock {sibling_net iterm} {
    set root  [tree_root $sibling_net]
    set here  [[$iterm getInst] getLocation]
    set reach [ord::microns_to_dbu $::leaf_reach_um]
    set best  NULL
    foreach branch [tree_nets $root] {
        if {$branch eq $root} continue
        set leaf 1
        foreach load [$branch getITerms] {
            if {[$load isInputSignal] && ![is_register [$load getInst]]} {
                set leaf 0
            }
        }
        if {!$leaf || [load_count $branch] >= $::fanout_limit} continue
        set distance [distance $here [net_driver_location $branch]]
        if {$distance > $reach} continue
        if {$best eq "NULL" || $distance < $best_reach} {
            set best $branch
            set best_reach $distance
        }
    }
    if {$best eq "NULL"} {
        set best [new_leaf $sibling_net $here]
    }
    $iterm connect $best
    lappend ::eco_touched_nets $best
    puts "eco: [[$iterm getInst] getName] clocked from [$best getName],\
        [load_count $best] loads, root [$root getName]"
    return $best
}

proc new_leaf {sibling_net here} {
    set block  [ord::get_db_block]
    set driver [net_driver $sibling_net]
    set leaf_buffer [$driver getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[load_count $parent] >= $::fanout_limit} {
        error "eco: [$parent getName] has no free load for a new leaf"
    }
    set index  [llength $::eco_buffers]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_leaf_$index]
    set output [odb::dbNet_create $block eco_clock_leaf_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    lassign $here x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_buffers $buffer
    lappend ::eco_new_names [$buffer getName]
    lappend ::eco_touched_nets $parent $output
    puts "eco: no register leaf of [[net_driver $sibling_net] getInst] with a free load within reach,\
        [$buffer getName] on [$parent getName]"
    return $output
}

proc check_fanout {block} {
    set over {}
    foreach net [lsort -unique $::eco_touched_nets] {
        if {[load_count $net] > $::fanout_limit} {
            lappend over "[$net getName] ([load_count $net])"
        }
    }
    if {[llength $over]} {
        error "eco: nets over the fanout limit: [join $over {, }]"
    }
    puts "eco: [llength [lsort -unique $::eco_touched_nets]] nets with new loads, none over $::fanout_limit"
}

# ----------------------------------------------------------------------------
# Mapped netlist
# ----------------------------------------------------------------------------
# Returns cell, master and a pin-to-net list for each cell instance.
proc read_mapped_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {\n\s*assign\s} $text]} {
        error "eco: $path has an assign statement, which the ECO stage cannot insert"
    }
    set cells {}
    foreach {match master cell body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            lappend pins $pin [string trim $net]
        }
        lappend cells $cell $master $pins
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Release 1.0 cells and the ECO's own
# ----------------------------------------------------------------------------
# The insertion stage lists release 1.0's instances before it changes
# anything; every later stage takes the rest, fillers aside, as the ECO's.
proc write_release_cells {path} {
    set handle [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle [$inst getName]
    }
    close $handle
}

proc eco_cells {} {
    if {![info exists ::release_names]} {
        set handle [open $::build_dir/eco_release_cells.txt]
        set ::release_names [dict create]
        foreach name [split [string trim [read $handle]] "\n"] {
            dict set ::release_names $name 1
        }
        close $handle
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::release_names [$inst getName]]} continue
        if {[[$inst getMaster] getName] in $::fill_cells} continue
        lappend cells $inst
    }
    return $cells
}

# Nets on a pin of an ECO cell: new nets and 1.0 nets that gained or lost a pin
proc eco_nets {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Worst paths through the ECO cells, and into the new registers
proc report_eco_paths {label cells} {
    set pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set through [get_pins [lsort -unique $pins]]
    puts "eco: $label"
    report_checks -through $through -path_delay max -format end -group_path_count 10
    report_checks -through $through -path_delay min -format end -group_path_count 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc set_centre {inst points} {
    if {![llength $points]} return
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $points]
    $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
}

# New cells go into the nearest stretch of fill of their width, in their
# row or the rows next to it. Only the fillers under each new cell are
# removed, and every other cell stays where it is.
proc place_in_gaps {cells} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list $row [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
    }
    set spans [dict create]
    set fillers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend fillers [$box yMin] $inst
    }
    set gaps [dict create]
    dict for {y list} $spans {
        set merged {}
        foreach span [lsort -integer -index 0 $list] {
            lassign $span x0 x1
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        dict set gaps $y $merged
    }
    set row_ys [lsort -integer [dict keys $gaps]]
    set removed 0
    foreach inst $cells {
        lassign [$inst getLocation] tx ty
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach y $row_ys {
            if {abs($y - $ty) > [ord::microns_to_dbu 60.0]} continue
            lassign [dict get $rows $y] row row_x0 site_width orient
            set index 0
            foreach gap [dict get $gaps $y] {
                lassign $gap x0 x1
                if {$x1 - $x0 >= $width} {
                    set x [expr {min(max($tx, $x0), $x1 - $width)}]
                    set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                    if {$x + $width <= $x1} {
                        set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $y $index $x $orient]
                        }
                    }
                }
                incr index
            }
        }
        if {![llength $best]} {
            error "eco: no fill of [ord::dbu_to_microns $width] um near [$inst getName]"
        }
        lassign $best cost y index x orient
        lassign [lindex [dict get $gaps $y] $index] x0 x1
        set pieces {}
        if {$x > $x0} { lappend pieces [list $x0 $x] }
        if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1] }
        dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
        set kept {}
        foreach filler [dict get $fillers $y] {
            set box [$filler getBBox]
            if {[$box xMax] <= $x || [$box xMin] >= $x + $width} {
                lappend kept $filler
                continue
            }
            odb::dbInst_destroy $filler
            incr removed
        }
        dict set fillers $y $kept
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

# ECO cells that overlap a filler, as a resized cell does
proc overlapping_cells {cells} {
    set fillers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set found {}
    foreach inst $cells {
        set box [$inst getBBox]
        if {![dict exists $fillers [$box yMin]]} continue
        foreach span [dict get $fillers [$box yMin]] {
            lassign $span x0 x1
            if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc report_displacement {cells} {
    foreach inst $cells {
        puts [format "eco: placed %-40s %-20s at %8.2f %8.2f um" [$inst getName] \
            [[$inst getMaster] getName] \
            [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
            [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan flops that a net reaches through buffers and delay cells
proc scan_loads {net} {
    set found {}
    foreach branch [tree_nets $net] {
        foreach iterm [$branch getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $::scan_masters} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            error "eco: chain $chain branches at [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $flops
}

proc clock_root {inst} {
    return [tree_root [[$inst findITerm CLK] getNet]]
}

# Each new register goes into the flop-to-flop hop that it lengthens least,
# between two flops of its own clock tree. In shift mode every tree runs on
# ref_a with its own insertion delay, and a first trial that put the ring
# status flop ahead of a core flop missed hold there by 0.33 ns. Hops from
# scan_in and to scan_out are left alone.
proc stitch_scan {registers} {
    set block [ord::get_db_block]
    foreach inst $registers {
        set hops {}
        for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
            set flops [trace_chain $chain]
            for {set k 1} {$k < [llength $flops]} {incr k} {
                lappend hops [list $chain [lindex $flops [expr {$k - 1}]] [lindex $flops $k]]
            }
        }
        set here [$inst getLocation]
        set best NULL
        foreach hop $hops {
            lassign $hop chain first second
            if {$first in $registers || $second in $registers} continue
            set root [clock_root $inst]
            if {[clock_root $first] ne $root || [clock_root $second] ne $root} continue
            set cost [expr {[distance [$first getLocation] $here] + [distance $here [$second getLocation]] \
                            - [distance [$first getLocation] [$second getLocation]]}]
            if {$best eq "NULL" || $cost < $best_cost} {
                set best $hop
                set best_cost $cost
            }
        }
        if {$best eq "NULL"} {
            error "eco: no scan hop between two flops of [$inst getName]'s clock tree"
        }
        lassign $best chain first second
        set data [[$second findITerm SCD] getNet]
        [$second findITerm SCD] disconnect
        [$inst findITerm SCD] connect $data
        attach_load [[$inst findITerm Q] getNet] [$second findITerm SCD]
        set sibling [dict get $::eco_siblings [$inst getName]]
        attach_load [[$sibling findITerm SCE] getNet] [$inst findITerm SCE] tree
        lappend ::eco_touched_nets $data
        puts "eco: [$inst getName] stitched into chain $chain between [$first getName] and [$second getName]"
    }
}

proc report_scan_chains {path} {
    set report [open $path w]
    puts $report [format "%-10s %8s" chain flops]
    set lengths {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set length [llength [trace_chain $chain]]
        puts $report [format "%-10s %8d" $chain $length]
        lappend lengths $length
    }
    close $report
    puts "eco: chains of [join $lengths {, }] flops"
}

