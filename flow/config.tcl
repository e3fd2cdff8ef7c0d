# ============================================================================
# config.tcl  Flow settings of the BLC block, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# Timing and repair read the platform's cell Liberty (0.1.3), the files
# that sign-off times with; the kit's own cell Liberty (0.1.4) is not read.
# The SRAMs keep the kit's views: the platform's 512x64 view differs only in
# one max_capacitance written in farads, which sign-off reads as the kit's.
set kit_root           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib       $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tech_lef           $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef           $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib_slow      $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast      $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib_typ       $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib

set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}
set sram_lefs          {}
set sram_libs_slow     {}
set sram_libs_fast     {}
set sram_libs_typ      {}
foreach master $sram_masters {
    lappend sram_lefs      $kit_root/sg13g2_sram/lef/$master.lef
    lappend sram_libs_slow $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend sram_libs_fast $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    lappend sram_libs_typ  $kit_root/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top         blc
set build_dir          [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir         $build_dir/reports
set thread_count       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sdc_files {
    func_a  constraints/blc_func_a.sdc
    func_b  constraints/blc_func_b.sdc
    shift   constraints/blc_shift.sdc
    capture constraints/blc_capture.sdc
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Clock gates, latches and tri-state cells stay out of the mapper; the kit
# cells that the RTL instantiates are kept as written.
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp
}
set synth_clock_ps     8695
set synth_abc_driver   sg13g2_buf_4
set synth_abc_load_ff  6.0
set tie_high           {sg13g2_tiehi L_HI}
set tie_low            {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization   0.52
set core_aspect        1.5
# Outline frozen at release 1.3's core, 4,135 sites by 350 rows
set core_sites         4135
set core_rows          350
set core_margin_x      10.08
set core_margin_y      11.34
set site_name          CoreSite
set row_height         3.78
set site_width         0.48

# Macros: plan position, orientation, and the kit master of each bank
#   instance pattern        master                              place       orient
set macro_plan {
    u_core.u_avg0.u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist     north_west  R0
    u_core.u_avg1.u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist     under_avg0  MX
    u_core.u_gain.u_macro   RM_IHPSG13_1P_512x16_c2_bm_bist     north_mid   R0
    u_core.u_tbl0.u_macro   RM_IHPSG13_1P_512x32_c2_bm_bist     north_east  R0
    u_core.u_tbl1.u_macro   RM_IHPSG13_1P_512x32_c2_bm_bist     under_tbl0  MX
    u_core.u_scr1.u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist     south_east  MX
    u_core.u_scr0.u_macro   RM_IHPSG13_1P_512x64_c2_bm_bist     south_mid   MX
}
set bank_channel       90.0
set macro_gap          40.0
set halo_hard          4.0

# South-west corner block, kept free of macros, and the pin layers
set corner_block       {150.0 150.0}
set pin_layer_west     Metal3
set pin_layer_south    Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.44
set strap_top_width    3.28
set strap_top_pitch    60.0
set strap_top_offset   20.0
set macro_m5_width     2.0
set macro_m5_pitch     20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
set setup_margin       0.20
set slew_margin        10
# SRAM read registers stood 270 to 350 um from their A_DOUT pins in run
# s16, and one such net read 69.9 fF against the pin's 64 fF once routed.
# Placement and global-route repair hold macro outputs to 80% of the limit.
set repair_cap_margin  20
set repair_tns_percent 100
# Data nets are repaired to a transition well inside the kit's 2.5 ns table
# limit; detoured nets at that limit cost 2 ns a stage on the AVG0 path.
set repair_max_transition  0.9
set repair_max_wire_length 500
set scan_chain_count   8
set scan_band          60.0
set scan_exclude       {*stage_first*}
set scan_end_exclude   u_clock_switch.*
set scan_swap {
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layer_min   Metal1
set signal_layer_max   Metal5
set track_pitch_x      0.48
set track_pitch_y      0.42

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The switch sits in the first rows beside ref_a and ref_b; offsets count
# from the ref_a pin. Clock wires are estimated, and routed, on Metal4 and
# Metal5, whose resistance is a quarter of the platform's clock default.
set switch_offset_x        0.0
set switch_row             1
set clock_wire_layers      {Metal4 Metal5}
set clock_buffer           sg13g2_buf_8
set clock_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer      sg13g2_buf_16
set clock_leaf_sizes       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_buffer_sizes     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_branch_sizes     {sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target      0.16
set clock_sized_height     1
set clock_leaf_early       0.20
set trunk_step             450
set clock_fanout_limit     8
set clock_cluster_size     8
set clock_cluster_diameter 100
set clock_buffer_distance  500
set early_gate_stage       2
set early_gates {
    u_core.u_forward_pass.u_datapath_gate.u_cell
    u_core.u_backward_pass.u_datapath_gate.u_cell
}

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
# Setup in shift and capture has over 20 ns to spare and is not repaired.
set repair_setup           {shift 0 capture 0 func_b 1 func_a 1}
# Global-route wires read about 0.16 ns slower than extracted ones (run
# s16: -0.121 ns repaired, +0.038 ns routed).
set route_setup_margin     0.10
set hold_margin            0.05
set hold_buffer_percent    20
set repair_max_utilization 75

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Adjustments follow the kit notes for a block of this size: Metal2 crowding
# slows detailed routing most.
set clock_layer_min        Metal4
set route_adjustments {
    Metal1                 0.90
    Metal2                 0.65
    Metal3                 0.50
    Metal4                 0.15
    Metal5                 0.15
}
set route_congestion_iterations 50
set route_end_iteration    64
set antenna_diode          sg13g2_antennanp
set antenna_iterations     5
set antenna_margin         10
set antenna_route_rounds   3

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Extracted wires are read with their corner scale, so the margins are small,
# except for setup, whose release 1.2 goal is +0.245 ns at sign-off.
set eco_slew_margin        20
set eco_setup_margin       0.30
set eco_hold_margin        0.05
set eco_cap_margin         20
# A_DOUT limit of the SRAM Liberty views
set macro_output_load_limit 0.064
set macro_output_buffer    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules give nominal wires; the slow corner is read with 12% more
# capacitance and the fast corner with 12% less (max and min RC).
set extraction_rules       $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set extraction_scale       {slow 1.12 fast 0.88}
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
