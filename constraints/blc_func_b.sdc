# ============================================================================
# blc_func_b.sdc  Mode B constraints, core clock from ref_b
# ============================================================================
set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------
#   clock                      period    setup uncertainty
set clock_table {
    ref_a                      8.695     0.261
    ref_b                      11.363    0.341
    core_clk                   11.363    0.341
    bin_clk                    22.727    0.682
    ring_clk                   50.0      1.5
}
set core_reference             ref_b
set west_delay                 9.1

#   reset port                 bound (ns)
set reset_bounds {
    rst_n                      8.695
    bin_rst_n                  8.695
    ring_rst_n                 8.695
}

# Clocks in one group share a source and are timed together; every pair
# from two groups is a crossing.
set clock_groups {
    {ref_b core_clk}
    ref_a
    bin_clk
    ring_clk
}

# ----------------------------------------------------------------------------
# Clock switch
# ----------------------------------------------------------------------------
# The switch runs on ref_b: enable_a is low, so the ref_a gate is shut and
# the OR gate passes ref_b alone.
set_case_analysis 0 [get_pins u_clock_switch.enable_a_reg/Q]
# enable_b is high in this mode but left free: OpenSTA evaluates an
# sg13g2_slgcp_1 whose GATE is a constant 1 as a constant-low GCLK, which
# would stop core_clk at the switch.

source [file join $constraint_dir blc_functional.sdc]
