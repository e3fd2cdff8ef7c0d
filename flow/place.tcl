# ============================================================================
# place.tcl  Electrical repair and detailed placement of the BLC block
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
read_db $build_dir/4_place_global.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc [dict get $sdc_files func_a]
set_max_transition $repair_max_transition [current_design]
set_dont_use $synth_dont_use

# Case analysis hides the scan nets from repair, which would leave the scan
# enable and test mode unbuffered at a fanout of several thousand, and from
# the port buffers.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, and clock ports are left
# to the tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
report_design_area
repair_design -slew_margin $slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
report_design_area

set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

# ----------------------------------------------------------------------------
# Legalization and timing repair
# ----------------------------------------------------------------------------
# Cells are legal before repair_timing, so that the final legalization moves
# only the cells that repair sized or added; legalizing afterwards alone
# cost 0.17 ns.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
report_design_area

# repair_timing removes buffers, which can leave long SRAM input nets over
# the macros' 0.6 ns transition limit.
repair_design -slew_margin $slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_max_wire_length
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the repair buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_place.odb
