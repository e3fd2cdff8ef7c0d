# ============================================================================
# eco1_paths.tcl  Worst paths through the release 1.1 ECO cells
# ============================================================================
# Reads the ECO'd database with the parasitics that a signoff run extracted
# (SPEF_DIR) and reports, for one mode and corner, the worst setup and hold
# path through the ECO cells and into each new register.
source flow/config.tcl
source flow/eco1_common.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set library [expr {$corner eq "slow" ? $cell_lib_slow : $cell_lib_fast}]
set macro_libs [expr {$corner eq "slow" ? $sram_libs_slow : $sram_libs_fast}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $library
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $::env(SPEF_DIR)/[dict get $corner_names $corner].spef
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

set pins {}
foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set through [get_pins $pins]
set registers [get_cells {u_core.u_control.clipped_seen_reg u_core.u_control.status[9]_reg
                           u_status_sync.held[41]_reg u_status_sync.ring_status[41]_reg}]

puts "=== $mode $corner: worst setup path through the ECO cells"
report_checks -through $through -path_delay max -fields {capacitance slew} -digits 3
puts "=== $mode $corner: worst hold path through the ECO cells"
report_checks -through $through -path_delay min -fields {capacitance slew} -digits 3
puts "=== $mode $corner: setup and hold into the new registers"
report_checks -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay min_max \
    -format end -group_path_count 8
