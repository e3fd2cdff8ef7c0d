# ============================================================================
# blc_func_a.sdc  Mode A constraints, core clock from ref_a
# ============================================================================
set constraint_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Mode figures
# ----------------------------------------------------------------------------
#   clock                      period    setup uncertainty
set clock_table {
    ref_a                      8.695     0.261
    ref_b                      11.363    0.341
    core_clk                   8.695     0.261
    bin_clk                    17.391    0.522
    ring_clk                   50.0      1.5
}
set core_reference             ref_a
set west_delay                 7.0

#   reset port                 bound (ns)
set reset_bounds {
    rst_n                      8.695
    bin_rst_n                  8.695
    ring_rst_n                 8.695
}

# Clocks in one group share a source and are timed together; every pair
# from two groups is a crossing.
set clock_groups {
    {ref_a core_clk}
    ref_b
    bin_clk
    ring_clk
}

# ----------------------------------------------------------------------------
# Clock switch
# ----------------------------------------------------------------------------
# The switch runs on ref_a: enable_b is low, so the ref_b gate is shut and
# the OR gate passes ref_a alone.
set_case_analysis 0 [get_pins u_clock_switch.enable_b_reg/Q]
# enable_a is high in this mode but left free: OpenSTA evaluates an
# sg13g2_slgcp_1 whose GATE is a constant 1 as a constant-low GCLK, which
# would stop core_clk at the switch.

source [file join $constraint_dir blc_functional.sdc]
