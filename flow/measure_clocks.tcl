# ============================================================================
# measure_clocks.tcl  Clock insertion and skew of one mode, slow corner
# ============================================================================
# Prints one "CLOCK name value" line for each figure; scripts/measure_clocks.py
# holds them to the plan's budgets.
source flow/config.tcl
set_thread_count $thread_count

set mode  $::env(MODE)
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

# Slow-corner parasitics of a routed stage (nominal capacitance times the
# slow scale), placement estimates before routing. The nominal extraction
# understates the budget, so a missing slow-corner file stops the run.
set parasitics $::env(PARASITICS)
switch $parasitics {
    extracted {
        set spef $build_dir/${stage}_slow.spef
        if {![file exists $spef]} {
            error "measure_clocks: no slow-corner parasitics $spef"
        }
        read_spef $spef
        puts "CLOCK parasitics_extracted 1 $spef"
    }
    placement {
        estimate_parasitics -placement
        puts "CLOCK parasitics_extracted 0"
    }
    default {
        error "measure_clocks: PARASITICS is extracted or placement, not $parasitics"
    }
}
sta::worst_slack_cmd max

# Late arrival of the rising clock edge at a pin, in ns from the reference
# pin's edge. Skew is the spread of these late arrivals, so the derate's own
# spread between early and late is not counted as skew.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

proc spread {name pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    puts [format "CLOCK %s_sinks %d" $name [llength $arrivals]]
    puts [format "CLOCK %s_insertion %.3f %s" $name $late $late_pin]
    puts [format "CLOCK %s_earliest %.3f %s" $name $early $early_pin]
    puts [format "CLOCK %s_skew %.3f" $name [expr {$late - $early}]]
}

# ----------------------------------------------------------------------------
# Core clock, registers and SRAM clock pins
# ----------------------------------------------------------------------------
set core_sinks [all_registers -clock_pins -clock core_clk]
foreach pin [get_pins -hierarchical */A_CLK] {
    if {$pin ni $core_sinks} {
        lappend core_sinks $pin
    }
}
spread core_clk $core_sinks

set sram_pins [get_pins -hierarchical */A_CLK]
spread sram $sram_pins

# ----------------------------------------------------------------------------
# Bin clock, west port registers
# ----------------------------------------------------------------------------
set west_pins {}
foreach path [find_timing_paths -from [get_ports {err_*}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    lappend west_pins [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]
}
foreach path [find_timing_paths -to [get_ports {corr_*}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set startpoint [get_property $path startpoint]
    lappend west_pins [get_pins [get_full_name [get_cells -of_objects $startpoint]]/CLK]
}
spread bin_clk_west $west_pins

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "CLOCK utilization %.4f" [expr {$used / ([$core dx] * double([$core dy]))}]]
