# ============================================================================
# blc_capture.sdc  Scan capture constraints, test mode with scan_en low
# ============================================================================
set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Capture clock
# ----------------------------------------------------------------------------
# The tester pulses ref_a at the 25 MHz of shift for each capture edge.
create_clock -name ref_a -period 40.0 [get_ports ref_a]

# In test mode the core mux selects ref_a, and the bin and ring clock
# muxes select it too, so every register captures on ref_a.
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
# Test mode selects the scan clocks and the reset bypass; scan_en low puts
# every scan flop on its functional data pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ref_b reaches only the deselected input of the core mux in test mode.
set_case_analysis 0 [get_ports ref_b]

source [file join $constraint_dir blc_environment.sdc]

# ----------------------------------------------------------------------------
# Tester interface on ref_a
# ----------------------------------------------------------------------------
# The tester applies every input up to 10 ns after the ref_a edge and
# strobes scan_out 10 ns before the next one, as in shift. The budgets count
# from the mean ref_a arrival at the registers.
source /opt/signoff/sdc.tcl
set tester_clock  [at_mean_arrival ref_a]
set tester_inputs [get_ports {err_* ring_in_* scan_in[*]}]
set_input_delay  {*}$tester_clock -max 10.0 $tester_inputs
set_input_delay  {*}$tester_clock -min 0.0  $tester_inputs
set_output_delay {*}$tester_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0.0  [get_ports {scan_out[*]}]

# corr_* and ring_out_* are held at zero by test_mode and carry no budget.

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# In test mode each reset port reaches its registers' clears directly, past
# the synchronizers. The tester changes a reset only with ref_a stopped, so
# its delay is bounded by the capture period and it has no removal check.
foreach port {rst_n bin_rst_n ring_rst_n} {
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
