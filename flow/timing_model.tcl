# ============================================================================
# timing_model.tcl  Liberty view of one mode at one corner
# ============================================================================
# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
source flow/config.tcl
source flow/view_libraries.tcl
set_thread_count $thread_count

set mode      $::env(MODE)
set corner    $::env(CORNER)
set view      final_${mode}_$corner
set spef      $build_dir/final_$corner.spef

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $view_libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
# The view must not carry the port driver into its arcs, or the top counts
# it twice. set_input_transition does not remove a driving cell in OpenSTA,
# which keeps the cell's load-dependent delay and output slew at the port,
# so set_driving_cell is skipped while the mode's constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# core_clk is its reference clock, ref_a or ref_b, divided by one. The
# model keeps the reference in its place, because a clock generated inside
# the block reaches no model pin: its arcs would be dropped and the
# reference's clock tree path would stop at the switch's own registers.
rename create_generated_clock sdc_create_generated_clock
proc create_generated_clock {args} {
    set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
    set ::clock_source($name) [get_full_name [lindex $source 0]]
}
rename get_clocks sdc_get_clocks
proc get_clocks {args} {
    set patterns [lmap pattern [lindex $args end] {
        expr {[info exists ::clock_source($pattern)] ? $::clock_source($pattern) : $pattern}
    }]
    sdc_get_clocks {*}[lrange $args 0 end-1] $patterns
}

set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
foreach command {set_driving_cell create_generated_clock get_clocks} {
    rename $command {}
    rename sdc_$command $command
}
set_input_transition 0.0 [all_inputs]

# Output loads set by the SDC reach the nets only from a fresh read.
read_spef $spef

# ----------------------------------------------------------------------------
# Flat figures of the compared arcs
# ----------------------------------------------------------------------------
# Each figure is computed as write_timing_model defines its arc: a setup
# figure is the port-to-pin delay less the capture clock latency plus the
# setup time, a hold figure the reverse, an output figure the arrival after
# the launch edge, an insertion the largest clock latency at any sink.
proc input_figure {ports side} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports $ports] -path_delay $side \
                          -group_path_count 1 -sort_by_slack] {
        if {![$path_end is_check]} continue
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        set figure [expr {$side eq "max" ? $data - $clock + [$path_end margin]
                                          : $clock - $data + [$path_end margin]}]
        if {$worst eq "" || $figure > $worst} { set worst $figure }
    }
    return $worst
}

proc output_figure {ports} {
    set worst ""
    foreach path_end [find_timing_paths -to [get_ports $ports] -path_delay max \
                          -group_path_count 1 -sort_by_slack] {
        set figure [$path_end data_arrival_time]
        if {$worst eq "" || $figure > $worst} { set worst $figure }
    }
    return $worst
}

proc insertion_figure {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 6
    set text [sta::redirect_string_end]
    set latest ""
    foreach {line early late} [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text] {
        if {$latest eq "" || $late > $latest} { set latest $late }
    }
    return [expr {$latest eq "" ? "" : $latest * 1e-9}]
}

#   figure              kind       ports or clock         side
set figures(func_a) {
    err_setup           input      err_*                  max
    err_hold            input      err_*                  min
    corr_output         output     corr_*                 max
    ring_in_setup       input      ring_in_*              max
    ring_in_hold        input      ring_in_*              min
    ring_out_output     output     ring_out_*             max
    core_insertion      insertion  core_clk               max
}
set figures(func_b) $figures(func_a)
set figures(shift) {
    scan_in_setup       input      scan_in*               max
    scan_in_hold        input      scan_in*               min
    scan_out_output     output     scan_out*              max
    core_insertion      insertion  core_clk               max
}
set figures(capture) {
    err_setup           input      err_*                  max
    err_hold            input      err_*                  min
    ring_in_setup       input      ring_in_*              max
    ring_in_hold        input      ring_in_*              min
    scan_out_output     output     scan_out*              max
    core_insertion      insertion  core_clk               max
}

proc write_figures {file} {
    set handle [open $file w]
    foreach {figure kind object side} $::figures($::mode) {
        switch $kind {
            input     { set value [input_figure $object $side] }
            output    { set value [output_figure $object] }
            insertion {
                set clock [expr {[info exists ::clock_source($object)] ? $::clock_source($object) : $object}]
                set value [insertion_figure $clock]
            }
        }
        puts $handle [format "%s\t%s" $figure [expr {$value eq "" ? "-" : [format %.6f [expr {$value * 1e9}]]}]]
    }
    close $handle
}

file mkdir $report_dir
write_figures $report_dir/${view}_flat.tsv

# write_timing_model leaves the derates out of the arcs; the same figures
# without them show what the model must reproduce exactly.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
write_figures $report_dir/${view}_flat_underated.tsv

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's output loads aside and adds the load of
# each output back from the driver's table. The wires reduced for the flat
# figures keep the 20 fF that they were reduced with, which the model would
# then count twice, so the wires are read afresh.
read_spef $spef
write_timing_model -library_name ${design_top}_${mode}_$corner $build_dir/$view.lib
