# ============================================================================
# power.tcl  Typical-corner power of a database on workload activity
# ============================================================================
source flow/config.tcl
set thread_count [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 4}]
set_thread_count $thread_count

set database   $::env(POWER_DB)
set saif       $::env(POWER_SAIF)
set power_dir  $::env(POWER_DIR)
set spef       [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope      [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "blc_power_top/blc_tb/dut"}]
set annotation_min 90.0
file mkdir $power_dir

# ----------------------------------------------------------------------------
# Libraries at the typical corner, 1.2 V and 25 C
# ----------------------------------------------------------------------------
# Each SRAM's view comes from the platform where it has one, else from the
# kit.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_typ
foreach master $sram_masters {
    set lib_name ${master}_typ_1p20V_25C.lib
    if {[file exists $platform_lib/$lib_name]} {
        read_liberty $platform_lib/$lib_name
    } else {
        read_liberty $kit_root/sg13g2_sram/lib/$lib_name
    }
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers

set ::clock_tree_built 1
read_sdc [dict get $sdc_files func_a]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "power: parasitics $parasitics"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The share counts the pins that OpenSTA lists, not its summary line, which
# subtracts counts of two differently filtered pin sets.
read_saif -scope $scope $saif
report_activity_annotation -report_annotated -report_unannotated > $power_dir/annotation.txt

set handle [open $power_dir/annotation.txt r]
set section ""
set annotated 0
set unannotated 0
while {[gets $handle line] >= 0} {
    switch -- [string trim $line] {
        "Annotated pins:"   { set section annotated; continue }
        "Unannotated pins:" { set section unannotated; continue }
        ""                  { continue }
    }
    if {$section eq "annotated"} {
        incr annotated
    } elseif {$section eq "unannotated"} {
        incr unannotated
    }
}
close $handle
set pin_count [expr {$annotated + $unannotated}]
if {$pin_count == 0} {
    puts "POWER FAIL no pins listed in $power_dir/annotation.txt"
    exit 1
}
set share [expr {100.0 * $annotated / $pin_count}]
puts [format "power: %d of %d pins annotated from %s scope %s (%.1f%%)" \
    $annotated $pin_count [file tail $saif] $scope $share]
if {$share < $annotation_min} {
    puts [format "POWER FAIL %.1f%% of pins annotated, under %.0f%%; unannotated pins in %s" \
        $share $annotation_min $power_dir/annotation.txt]
    exit 1
}

# ----------------------------------------------------------------------------
# Design power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
report_power -digits 4 > $power_dir/power.txt
report_power -digits 4

set groups [sta::design_power $scene]
set group_names {total sequential combinational clock macro pad}
set summary [open $power_dir/summary.txt w]
puts $summary [format "%-14s %10s %10s %10s %10s" group internal_mw switching_mw leakage_mw total_mw]
foreach name $group_names {
    lassign [lrange $groups 0 3] internal switching leakage total
    set groups [lrange $groups 4 end]
    puts $summary [format "%-14s %10.4f %10.4f %10.5f %10.4f" $name \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    if {$name eq "total"} {
        set design_total $total
    }
}
puts $summary [format "%-14s %.1f" annotated_pct $share]
puts $summary [format "%-14s %s" database $database]
puts $summary [format "%-14s %s" parasitics $parasitics]
close $summary

# ----------------------------------------------------------------------------
# Instances and nets
# ----------------------------------------------------------------------------
set table [open $power_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set instance_sum 0.0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set instance_sum [expr {$instance_sum + $total}]
    puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $table

set table [open $power_dir/nets.tsv w]
puts $table "net\tpin_ff\twire_ff"
foreach net [get_nets *] {
    puts $table [format "%s\t%.4f\t%.4f" [get_full_name $net] \
        [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}
close $table

# The instance table must add up to the design's total.
if {abs($instance_sum - $design_total) > 1e-4 * $design_total} {
    puts [format "POWER FAIL instances add up to %.4f mW, the design to %.4f mW" \
        [expr {$instance_sum * 1e3}] [expr {$design_total * 1e3}]]
    exit 1
}
puts [format "POWER PASS %.3f mW, %.1f%% of pins annotated" [expr {$design_total * 1e3}] $share]
