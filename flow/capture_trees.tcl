# ============================================================================
# capture_trees.tcl  Clock trees and their hold paths in capture
# ============================================================================
# In capture every register runs on ref_a, through one of four roots: the
# core mux, the bin and ring clock muxes and the ref_b-side switch mux, or
# straight from the port. Paths between two trees were crossings in func_a
# and func_b and have a hold check only here. Prints one "TREE" line for
# each tree and one "PAIR" line for each pair of trees that a register path
# joins, with the worst setup and hold slack, at one corner a session.
source flow/config.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set output $report_dir/final_capture_trees_$corner.txt

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
if {$corner eq "slow"} {
    read_liberty $cell_lib_slow
    foreach lib $sram_libs_slow { read_liberty $lib }
} else {
    read_liberty $cell_lib_fast
    foreach lib $sram_libs_fast { read_liberty $lib }
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get $sdc_files capture]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Tree of each clock pin
# ----------------------------------------------------------------------------
#   root instance                         tree
set roots {
    u_clock_switch.u_core_mux.u_cell      core
    u_bin_clock_mux.u_cell                bin
    u_ring_clock_mux.u_cell               ring
    u_clock_switch.u_sync_b_clock_mux.u_cell switch_b
}
set root_tree [dict create {*}$roots]

# Walks from a clock pin up through the buffers and gates of its net to the
# first root, or to the ref_a port.
proc tree_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $::root_tree $name]} { return [dict get $::root_tree $name] }
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input; break }
        }
        if {$next eq ""} { return "none" }
        set iterm $next
    }
}

proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

set clock_pins [all_registers -clock_pins]
foreach pin [get_pins -hierarchical */A_CLK] { lappend clock_pins $pin }
set trees [dict create]
foreach pin $clock_pins {
    set tree [tree_of $pin]
    set register([get_full_name [$pin instance]]) $tree
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} { dict lappend trees $tree $arrival }
}

# ----------------------------------------------------------------------------
# Sink table for the picture
# ----------------------------------------------------------------------------
# Die, macros, roots and every clock pin with its tree and arrival, in um
# and ns, for scripts/capture_picture.py.
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
proc box_fields {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {$value / $::micron}] }
}
set table [open $report_dir/final_capture_sinks_$corner.tsv w]
puts $table [join [list die - - {*}[box_fields [$block getDieArea]] -] \t]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $table [join [list macro [$inst getName] - {*}[box_fields [$inst getBBox]] -] \t]
    }
}
foreach {name tree} $roots {
    set inst [$block findInst $name]
    puts $table [join [list root $name $tree {*}[box_fields [$inst getBBox]] -] \t]
}
foreach pin $clock_pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    puts $table [join [list sink [$inst getName] $register([get_full_name [$pin instance]]) \
        {*}[box_fields [$inst getBBox]] [format %.4f $arrival]] \t]
}
close $table

set handle [open $output w]
proc report {line} {
    puts $line
    puts $::handle $line
}
report "# Capture clock trees at the $corner corner, late rising arrival from the ref_a pin (ns)"
report [format "#     %-9s %6s %8s %8s %8s" tree sinks earliest latest mean]
foreach tree [lsort [dict keys $trees]] {
    set arrivals [lsort -real [dict get $trees $tree]]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    report [format "TREE  %-9s %6d %8.3f %8.3f %8.3f" $tree [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
}

# ----------------------------------------------------------------------------
# Register paths by launch and capture tree
# ----------------------------------------------------------------------------
# Worst path to each register data pin. Port paths are left out: they
# carry the tester's budgets, and sign-off times them.
proc tree_pair {path_end} {
    set launch  [get_full_name [[[[$path_end path] start_path] pin] instance]]
    set capture [get_full_name [[$path_end pin] instance]]
    foreach name {launch capture} {
        set instance [set $name]
        set $name [expr {[info exists ::register($instance)] ? $::register($instance) : ""}]
    }
    if {$launch eq "" || $capture eq ""} { return "" }
    return "$launch $capture"
}

foreach side {max min} {
    foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                          -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set pair [tree_pair $path_end]
        if {$pair eq ""} continue
        set slack [$path_end slack]
        if {![info exists worst($side,$pair)] || $slack < [lindex $worst($side,$pair) 0]} {
            set worst($side,$pair) [list $slack [get_full_name [$path_end pin]]]
        }
        incr count($side,$pair)
    }
}

report ""
report "# Worst register path between trees at the $corner corner (ns); setup at the capture period"
report [format "#     %-9s %-9s %9s %9s  %s" launch capture setup hold "worst hold endpoint"]
foreach key [lsort [array names worst min,*]] {
    set pair [lindex [split $key ,] 1]
    lassign $worst($key) hold endpoint
    set setup [format %9s -]
    if {[info exists worst(max,$pair)]} {
        set setup [format %9.3f [expr {[lindex $worst(max,$pair) 0] * 1e9}]]
    }
    report [format "PAIR  %-9s %-9s %s %9.3f  %s" {*}$pair $setup [expr {$hold * 1e9}] $endpoint]
}

# ----------------------------------------------------------------------------
# Capture at the ref_a operating period
# ----------------------------------------------------------------------------
# Between registers of one clock, setup slack moves with the period and the
# setup uncertainty alone, so the worst register path at 40 ns gives the
# slack at 8.695 ns with 3% uncertainty and the shortest period that meets.
set worst_setup ""
foreach key [array names worst max,*] {
    set slack [expr {[lindex $worst($key) 0] * 1e9}]
    if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
        set worst_setup [list $slack [lindex $worst($key) 1]]
    }
}
lassign $worst_setup slack endpoint
set period      40.0
set uncertainty 1.2
set needed [expr {$period - $uncertainty - $slack}]
report ""
report [format "SPEED register paths need %.3f ns plus uncertainty, worst endpoint %s" $needed $endpoint]
report [format "SPEED slack at 8.695 ns with 0.261 ns uncertainty: %.3f" [expr {8.695 - 0.261 - $needed}]]
report [format "SPEED shortest period with 3%% uncertainty: %.3f ns" [expr {$needed / 0.97}]]
close $handle
