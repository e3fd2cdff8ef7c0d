# ============================================================================
# blc_functional.sdc  Clocks, interfaces and crossings of modes A and B
# ============================================================================

# Clock figures of the mode
foreach {name period uncertainty} $clock_table {
    set clock_period($name)      $period
    set clock_uncertainty($name) $uncertainty
}

# ----------------------------------------------------------------------------
# Reference clocks
# ----------------------------------------------------------------------------
create_clock -name ref_a -period $clock_period(ref_a) [get_ports ref_a]
create_clock -name ref_b -period $clock_period(ref_b) [get_ports ref_b]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# core_clk is the output of the switch's scan clock mux, the root of the
# core tree, and follows the reference that the mode selects.
set core_root [get_pins u_clock_switch.u_core_mux.u_cell/X]
create_generated_clock -name core_clk -source [get_ports $core_reference] -divide_by 1 $core_root

# ----------------------------------------------------------------------------
# Bin clock
# ----------------------------------------------------------------------------
create_clock -name bin_clk -period $clock_period(bin_clk) [get_ports bin_clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period $clock_period(ring_clk) [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
foreach name [array names clock_uncertainty] {
    set_clock_uncertainty -setup $clock_uncertainty($name) [get_clocks $name]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan and the test clock muxes are off in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_mode = 0 selects input A0 of every clock mux, but OpenSTA's clock
# network ignores that constant and lets ref_a reach the bin and ring
# registers through input A1, so the A1 arcs are cut outright.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_2" *.u_cell]

source [file join $constraint_dir blc_environment.sdc]

# ----------------------------------------------------------------------------
# West interface, error in and correction out on bin_clk
# ----------------------------------------------------------------------------
set west_inputs  [get_ports {err_i[*] err_q[*] err_turn err_valid}]
set west_outputs [get_ports {corr_i[*] corr_q[*] corr_valid}]
set_input_delay  -clock bin_clk -max $west_delay $west_inputs
set_input_delay  -clock bin_clk -min 0.8         $west_inputs
set_output_delay -clock bin_clk -max $west_delay $west_outputs
set_output_delay -clock bin_clk -min -0.8        $west_outputs

# ----------------------------------------------------------------------------
# South interface, ring on ring_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_clock -max 22.0 [get_ports {ring_in_*}]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$ring_clock -max 22.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_clock -min 0.0  [get_ports {ring_out_*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in is tied low in operation. scan_out is gated by test_mode in the
# layout, so it is constant here and needs no budget.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset port reaches reset synchronizers and asynchronous clears only.
# Its delay is bounded by the period of the fastest clock that it clears,
# and its release is timed by the synchronizers, not by a hold check.
foreach {port bound} $reset_bounds {
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Every path between clocks of two groups passes a synchronizer, is a FIFO
# word or held data qualified by one, or is a scan chain hop that scan_en
# deselects. Its delay is bounded by the period of the capturing clock, and
# it has no hold check.
foreach launch_group $clock_groups {
    foreach capture_group $clock_groups {
        if {$launch_group eq $capture_group} continue
        foreach launch $launch_group {
            foreach capture $capture_group {
                set_max_delay -ignore_clock_latency $clock_period($capture) \
                    -from [get_clocks $launch] -to [get_clocks $capture]
                set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Gray pointer buses
# ----------------------------------------------------------------------------
# A pointer bus must reach its synchronizer within one period of the faster
# of its two clocks. Only then is at most one bit in flight at a capture
# edge, whichever side launches, and the synchronizer never holds a code
# that the pointer did not hold. The bound ends at the first stage, so it
# overrides the clock-pair bound above for these paths alone.
#   queue              write clock   read clock
set pointer_queues {
    u_ingress_fifo     bin_clk       core_clk
    u_egress_fifo      core_clk      bin_clk
    u_settings_fifo    ring_clk      core_clk
}
foreach {queue write_clock read_clock} $pointer_queues {
    set bound [expr {min($clock_period($write_clock), $clock_period($read_clock))}]
    # Write pointer into the read domain, read pointer into the write domain
    set_max_delay -ignore_clock_latency $bound \
        -to [get_pins "$queue.u_write_pointer_sync.stage_first*_reg/D $queue.u_read_pointer_sync.stage_first*_reg/D"]
}

# The table reader's epoch is Gray-coded too, and two restarts can fall in
# consecutive core cycles, so it takes the same bound into the egress.
set_max_delay -ignore_clock_latency [expr {min($clock_period(core_clk), $clock_period(bin_clk))}] \
    -to [get_pins "u_egress.u_epoch_sync.stage_first*_reg/D"]
