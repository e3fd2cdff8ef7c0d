# ============================================================================
# blc_shift.sdc  Scan shift constraints, every register on ref_a
# ============================================================================
set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
create_clock -name ref_a -period 40.0 [get_ports ref_a]

# In test mode the core mux selects ref_a, and the bin and ring clock
# muxes select it too, so every register shifts on ref_a.
set core_root [get_pins u_clock_switch.u_core_mux.u_cell/X]
create_generated_clock -name core_clk -source [get_ports ref_a] -divide_by 1 $core_root

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Test mode selects the scan clocks and the reset bypass; scan_en holds
# every scan flop on its scan data pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets inactive, ref_b and the functional inputs low
# while it shifts; none of them reaches a scan path.
set_case_analysis 1 [get_ports {rst_n bin_rst_n ring_rst_n}]
set_case_analysis 0 [get_ports {ref_b err_* ring_in_*}]

source [file join $constraint_dir blc_environment.sdc]

# ----------------------------------------------------------------------------
# Tester interface on ref_a
# ----------------------------------------------------------------------------
# The tester drives scan_in up to 10 ns after the ref_a edge and strobes
# scan_out 10 ns before the next one, which leaves 20 ns of the 40 ns period
# to the chain's first and last hop. The budgets count from the mean ref_a
# arrival at the scan registers, so the insertion delay is outside them.
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival ref_a]
set_input_delay  {*}$tester_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$tester_clock -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$tester_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0.0  [get_ports {scan_out[*]}]

# The functional outputs carry no budget in this mode: test_mode holds them
# at zero, and the tester does not compare them while shifting.
