# ============================================================================
# sdc_view.tcl  Stand-alone SDC view of one mode
# ============================================================================
# With CORNER set, a session with that corner alone times the reference
# register of each budget and writes it to a table. Without it, the
# constraint files are replayed in a second interpreter, in which each SDC
# command prints itself and each at_mean_arrival call gives the register
# that the slow corner's session chose.
source flow/config.tcl
source flow/view_libraries.tcl
set_thread_count $thread_count

set mode      $::env(MODE)
set corners   {slow typ fast}
set view      $build_dir/final_$mode.sdc

proc reference_table {corner} {
    return $::report_dir/8_view_sdc_${::mode}_$corner.tsv
}

# ----------------------------------------------------------------------------
# Reference registers of the budgets, one corner a session
# ----------------------------------------------------------------------------
# at_mean_arrival picks the register nearest the mean arrival of the
# corners loaded. Sign-off times one corner a session, so each corner is
# timed alone here too: with several loaded, a generated clock's latency
# mixes the corners. The view takes the register nearest the mean at the
# slow corner, where the tester's budgets bind setup, so that it gives
# sign-off's worst setup exactly. The typical and fast sessions time that
# register and list their own nearest one for the reader.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib $view_libs($corner) {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    read_spef $build_dir/final_$corner.spef

    set ::clock_tree_built 1
    read_sdc [dict get $sdc_files $mode]

    # Latest of the rising arrivals of one clock at a pin, in seconds
    proc rising_time {pin clock} {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            return {}
        }
        return [lindex [dict values [dict get $rising $clock]] 0]
    }

    set slow_references {}
    if {$corner ne "slow"} {
        set handle [open [reference_table slow] r]
        foreach line [split [string trim [read $handle]] \n] {
            lassign [split $line \t] clock label
            dict set slow_references $clock $label
        }
        close $handle
    }

    set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] { lindex [split $key ,] 0 }]]
    set handle [open [reference_table $corner] w]
    foreach clock $clocks {
        lassign [::clock_arrival::measure $clock] name registers means
        set mean [lindex [dict values $means] 0]
        set ranked {}
        dict for {pin times} $registers {
            set time [rising_time $pin $clock]
            if {$time eq ""} continue
            lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off nearest nearest_time
        set label [expr {$corner eq "slow" ? $nearest : [dict get $slow_references $clock]}]
        set arrival [rising_time [get_pins $label] $clock]
        puts $handle [format "%s\t%s\t%s\t%.6f\t%.6f\t%s\t%.6f" $clock $label $corner \
                          [expr {$mean * 1e9}] [expr {$arrival * 1e9}] $nearest [expr {$nearest_time * 1e9}]]
    }
    close $handle
    puts "reference table [reference_table $corner], [llength $clocks] clocks"
    exit
}

# Rows of every corner for each clock
set references {}
foreach corner $corners {
    set handle [open [reference_table $corner] r]
    foreach line [split [string trim [read $handle]] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] clock label row_corner mean arrival nearest nearest_time
        if {![dict exists $references $clock]} {
            dict set references $clock [list $label {}]
        }
        lassign [dict get $references $clock] label rows
        lappend rows [list $row_corner $mean $arrival $nearest $nearest_time]
        dict set references $clock [list $label $rows]
    }
    close $handle
}
dict for {clock reference} $references {
    puts "reference $clock [lindex $reference 0] [lindex $reference 1]"
}

# ----------------------------------------------------------------------------
# Replay of the constraint files
# ----------------------------------------------------------------------------
set replay [interp create]
$replay eval [list set references $references]
$replay eval [list set source_mode [dict get $sdc_files $mode]]
$replay eval {
    set ::clock_tree_built 1
    set output {}
    set printed_title {}
    set printed_reason {}
    set pending {}
    set object_tag "\u0001"

    proc file_lines {file} {
        global line_cache
        if {![info exists line_cache($file)]} {
            set handle [open $file r]
            set line_cache($file) [split [read $handle] \n]
            close $handle
        }
        return $line_cache($file)
    }

    # File and line of the SDC command being run
    proc site {} {
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
                return [list [dict get $frame file] [dict get $frame line]]
            }
        }
        return {}
    }

    proc is_comment {text} { regexp {^\s*#} $text }
    proc is_rule {text} { regexp {^\s*# -{20,}} $text }

    # Section title above a line: the text between two ruled lines
    proc title_of {file line} {
        set lines [file_lines $file]
        for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
            if {[is_rule [lindex $lines $index]] && [is_rule [lindex $lines [expr {$index - 2}]]]} {
                return [list $file $index [string trim [string range [string trim [lindex $lines [expr {$index - 1}]]] 1 end]]]
            }
        }
        return {}
    }

    # Comment block that gives a command its reason: the one above the
    # command or its enclosing loop, and the one right below a one-line command
    proc reason_of {file line} {
        set lines [file_lines $file]
        set block {}
        set index [expr {$line - 2}]
        while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![is_comment [lindex $lines $index]]} {
            incr index -1
        }
        set start $index
        while {$index >= 0 && [is_comment [lindex $lines $index]] && ![is_rule [lindex $lines $index]]} {
            set block [linsert $block 0 [string trim [lindex $lines $index]]]
            incr index -1
        }
        set index [expr {$line - 1}]
        while {[string index [string trimright [lindex $lines $index]] end] eq "\\"} { incr index }
        incr index
        while {$index < [llength $lines] && [is_comment [lindex $lines $index]] && ![is_rule [lindex $lines $index]]} {
            lappend block [string trim [lindex $lines $index]]
            incr index
        }
        return [list $file $start $block]
    }

    proc word {value} {
        global object_tag
        if {[string index $value 0] eq $object_tag} { return "\[[string range $value 1 end]\]" }
        return [list $value]
    }

    proc emit {command args} {
        global output printed_title printed_reason pending
        set place [site]
        if {[llength $place]} {
            lassign $place file line
            set title [title_of $file $line]
            if {[llength $title] && [lrange $title 0 1] ne $printed_title} {
                set printed_title [lrange $title 0 1]
                set rule "# [string repeat - 76]"
                lappend output "" $rule "# [lindex $title 2]" $rule
            }
            set reason [reason_of $file $line]
            if {[llength [lindex $reason 2]] && [lrange $reason 0 1] ne $printed_reason} {
                set printed_reason [lrange $reason 0 1]
                lappend output {*}[lindex $reason 2]
            }
        }
        lappend output {*}$pending
        set pending {}
        lappend output [join [concat [list $command] [lmap value $args { word $value }]] " "]
    }

    foreach command {
        create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
        set_clock_groups set_case_analysis set_disable_timing set_driving_cell set_load
        set_input_transition set_timing_derate set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path
        set_max_transition set_max_capacitance set_max_fanout
    } {
        proc $command {args} "emit $command {*}\$args"
    }

    foreach query {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers} {
        proc $query {args} [format {return "$::object_tag[list %s {*}$args]"} $query]
    }

    # Budgets at the mean arrival: the reference register, and the means
    # at each corner for the reader
    proc at_mean_arrival {clock} {
        global pending references object_tag
        lassign [dict get $references $clock] pin rows
        lappend pending \
            "# These budgets count from the mean $clock arrival at its registers, and" \
            "# the delays from $pin, the register nearest" \
            "# that mean at the slow corner. In a session with one corner alone the" \
            "# nearest register is the one in the last column." \
            "#   corner    mean (ns)   reference (ns)   nearest at this corner alone (ns)"
        foreach row $rows {
            lassign $row corner mean arrival nearest nearest_time
            lappend pending [format "#   %-8s  %8.4f    %8.4f         %.4f  %s" $corner $mean $arrival $nearest_time $nearest]
        }
        return [list -clock $clock -reference_pin "$object_tag[list get_pins $pin]"]
    }

    # The helper that defines at_mean_arrival is left out of the view.
    rename source real_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl"} return
        uplevel 1 [list real_source $file]
    }

    proc unknown {args} { error "sdc_view: [lindex $args 0] is not replayed" }

    source $source_mode
}

set output [$replay eval {set output}]
interp delete $replay

# ----------------------------------------------------------------------------
# View file
# ----------------------------------------------------------------------------
set banner "# [string repeat = 76]"
set handle [open $view w]
puts $handle $banner
puts $handle "# final_$mode.sdc  Stand-alone constraints of mode $mode"
puts $handle $banner
puts $handle "# Generated by flow/sdc_view.tcl from [dict get $sdc_files $mode] on the final"
puts $handle "# database; edit the constraint sources, not this file."
puts $handle [join $output \n]
close $handle
puts "sdc view: $view, [llength $output] lines"
