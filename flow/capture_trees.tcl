# ============================================================================
# capture_trees.tcl  Clock trees and their hold paths in capture
# ============================================================================
# In capture every register runs on ref_a, through one of four roots: the
# core mux, the bin and ring clock muxes and the ref_b-side switch mux, or
# straight from the port. Paths between two trees were crossings in func_a
# and func_b and have a hold check only here. Prints one "TREE" line for
# each tree and one "PAIR" line for each pair of trees that a register path
# joins, with its endpoint count and worst setup and hold slack, and one
# "CLASS" line for each class of path between functional domains, at one
# corner a session.
source flow/config.tcl
set_thread_count $thread_count

set corner $::env(CORNER)
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set output $report_dir/${stage}_capture_trees_$corner.txt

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
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [dict get $sdc_files capture]

# Routed wires at the final database, placement estimates before routing
if {$stage eq "final"} {
    read_spef $build_dir/final_$corner.spef
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
}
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
set table [open $report_dir/${stage}_capture_sinks_$corner.tsv w]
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
report "# Capture clock trees of $stage at the $corner corner, late rising arrival from the ref_a pin (ns)"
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
report [format "#     %-9s %-9s %9s %9s %9s  %s" launch capture endpoints setup hold "worst hold endpoint"]
foreach key [lsort [array names worst min,*]] {
    set pair [lindex [split $key ,] 1]
    lassign $worst($key) hold endpoint
    set setup [format %9s -]
    if {[info exists worst(max,$pair)]} {
        set setup [format %9.3f [expr {[lindex $worst(max,$pair) 0] * 1e9}]]
    }
    report [format "PAIR  %-9s %-9s %9d %s %9.3f  %s" {*}$pair $count(min,$pair) $setup [expr {$hold * 1e9}] $endpoint]
}

# ----------------------------------------------------------------------------
# Paths between functional domains by class
# ----------------------------------------------------------------------------
# The core, bin and ring trees are the three functional domains. A path
# from one to another ends on a synchronizer's first stage (Gray pointers,
# toggles and handshakes), on a scan data pin (a chain hop across domains,
# held off by scan_en low but still checked), or on any other data pin
# (queue words and held settings, read under a synchronized pointer or
# toggle).
set domains {core bin ring}
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                      -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set pair [tree_pair $path_end]
    if {$pair eq ""} continue
    lassign $pair launch capture
    if {$launch eq $capture || $launch ni $domains || $capture ni $domains} continue
    set pin  [$path_end pin]
    set name [get_full_name $pin]
    if {[string match *stage_first* $name]} {
        set class first_stage
    } elseif {[get_property $pin lib_pin_name] eq "SCD"} {
        set class scan_hop
    } else {
        set class data
    }
    set slack [$path_end slack]
    incr class_count($class)
    if {![info exists class_worst($class)] || $slack < [lindex $class_worst($class) 0]} {
        set class_worst($class) [list $slack $name]
    }
}
report ""
report "# Paths between functional domains at the $corner corner by class of endpoint (ns)"
report [format "#      %-12s %9s %9s  %s" class endpoints hold "worst hold endpoint"]
foreach class {first_stage data scan_hop} {
    if {![info exists class_count($class)]} {
        report [format "CLASS  %-12s %9d %9s  %s" $class 0 - -]
        continue
    }
    lassign $class_worst($class) slack endpoint
    report [format "CLASS  %-12s %9d %9.3f  %s" $class $class_count($class) [expr {$slack * 1e9}] $endpoint]
}

# ----------------------------------------------------------------------------
# Functional data pins and clock gate enables
# ----------------------------------------------------------------------------
# Scan data pins bind capture's hold, but scan_en is low in capture, so the
# worst hold of the functional data pins is given apart, with the enable
# checks of the clock gates.
proc worst_check {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$path_end pin]]]
        }
    }
    if {$worst eq ""} { return [list 0 - -] }
    return [list [llength $path_ends] [format %.3f [expr {[lindex $worst 0] * 1e9}]] [lindex $worst 1]]
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCD"} { lappend data_pins $pin }
}
set gate_pins [get_pins -hierarchical */GATE -filter "direction == input"]
report ""
report "# Functional data pins and clock gate enables at the $corner corner (ns)"
report [format "#      %-12s %-5s %9s %9s  %s" pins check endpoints slack "worst endpoint"]
foreach {label pins} [list data $data_pins gate_enable $gate_pins] {
    foreach side {min max} check {hold setup} {
        set path_ends [find_timing_paths -to $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        report [format "CHECK  %-12s %-5s %9s %9s  %s" $label $check {*}[worst_check $path_ends]]
    }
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

# ----------------------------------------------------------------------------
# Test mode select window
# ----------------------------------------------------------------------------
# test_mode switches the clock multiplexers and the reset bypasses, and is
# held by case analysis in every mode. Freed here, with every clock port
# given a probe clock, it shows how long after a test_mode edge at the port
# each select moves, and how long after a clock edge at the port each
# multiplexer input moves: the window that the protocol must keep clear.
unset_case_analysis [get_ports {test_mode scan_en ref_b}]
create_clock -name ref_b_probe    -period 40.0 [get_ports ref_b]
create_clock -name bin_clk_probe  -period 40.0 [get_ports bin_clk]
create_clock -name ring_clk_probe -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock ref_a [get_ports {test_mode scan_en}]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Every probe clock falls at 20 ns, so a falling arrival on a clock input
# is taken from that edge.
proc pin_delay {pin side {clock_input 0}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set worst ""
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} continue
        set delay [expr {[$path arrival] * 1e9}]
        if {$clock_input && $edge eq "fall"} { set delay [expr {$delay - 20.0}] }
        if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} { set worst $delay }
    }
    if {$worst eq ""} { return - }
    return [format %.3f $worst]
}

report ""
report "# Delay from the ports to each test_mode multiplexer at the $corner corner (ns)"
report [format "#       %-42s %8s %8s %8s %8s" multiplexer select_min select_max clock0_max clock1_max]
set multiplexers [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $multiplexers] {
    set name [get_full_name $cell]
    if {![string match *.u_cell $name] && ![string match *.u_bypass $name]} continue
    # A bypass's inputs are a reset port and a synchronizer, not clocks.
    set inputs [list - -]
    if {[string match *.u_cell $name]} {
        set inputs [list [pin_delay $name/A0 max 1] [pin_delay $name/A1 max 1]]
    }
    report [format "SELECT  %-42s %8s %8s %8s %8s" $name \
        [pin_delay $name/S min] [pin_delay $name/S max] {*}$inputs]
}

# scan_en is held in every mode too; its spread to the scan enable pins of
# the flip-flops and clock gates bounds the time between the last shift
# edge and the first capture edge.
set enable_pins [get_pins -hierarchical */SCE -filter "direction == input"]
set earliest ""
set latest   ""
foreach pin $enable_pins {
    set early [pin_delay [get_full_name $pin] min]
    set late  [pin_delay [get_full_name $pin] max]
    if {$early ne "-" && ($earliest eq "" || $early < $earliest)} { set earliest $early }
    if {$late  ne "-" && ($latest eq ""   || $late > $latest)}    { set latest $late }
}
report ""
report "# Delay from the scan_en port to the scan enable pins at the $corner corner (ns)"
report [format "ENABLE  scan_en  pins %d  earliest %s  latest %s" [llength $enable_pins] $earliest $latest]
close $handle
