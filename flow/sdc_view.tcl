# ============================================================================
# sdc_view.tcl  Stand-alone SDC view of one mode
# ============================================================================
# The constraint files are replayed in a second interpreter, in which each
# SDC command prints itself and each at_mean_arrival call gives the
# register that the timer chose on the final database.
source flow/config.tcl
source flow/view_libraries.tcl
set_thread_count $thread_count

set mode      $::env(MODE)
set corners   {slow typ fast}
set view      $build_dir/final_$mode.sdc

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $view_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reference registers of the budgets
# ----------------------------------------------------------------------------
# With every corner loaded, at_mean_arrival picks the register nearest the
# mean arrival at all corners together. Sign-off times one corner a
# session, and there the nearest register can differ with the corner. The
# view takes the register nearest the mean at the slow corner alone, where
# the tester's budgets bind setup, so that it gives sign-off's worst setup
# exactly; on run s24 the register of all corners together lay 16 ps from
# it. The view lists the nearest register of each corner for the reader.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

proc rising_times {pin clock} {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    expr {[dict exists $rising $clock] ? [dict get $rising $clock] : {}}
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set chosen $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name registers means

    set rows {}
    foreach corner $corners {
        set ranked {}
        dict for {pin times} $registers {
            set rising [rising_times $pin $clock]
            if {![dict exists $rising $corner]} continue
            set off [expr {abs([dict get $rising $corner] - [dict get $means $corner])}]
            lappend ranked [list $off [sta::get_full_name $pin] [dict get $rising $corner]]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off nearest nearest_time
        lappend rows [list $corner [expr {[dict get $means $corner] * 1e9}] \
                          $nearest [expr {$nearest_time * 1e9}]]
    }
    set label [lindex [lsearch -inline -index 0 $rows slow] 2]
    set chosen [get_pins $label]
    set rows [lmap row $rows {
        lassign $row corner mean nearest nearest_time
        list $corner $mean [expr {[dict get [rising_times $chosen $clock] $corner] * 1e9}] $nearest $nearest_time
    }]
    dict set references $clock [list $label $rows]
    puts "reference $clock $label $rows"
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
