# ============================================================================
# pins.tcl  Port sides of the BLC block, found from the macros
# ============================================================================
# Regions follow the core and the placed banks, so the floorplan and the
# placement stage derive the same ones.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

set avg1_south [ord::dbu_to_microns [[[$block findInst u_core.u_avg1.u_macro] getBBox] yMin]]
set scr0_west  [ord::dbu_to_microns [[[$block findInst u_core.u_scr0.u_macro] getBBox] xMin]]
set corner_x   [expr {$core_x0 + [lindex $corner_block 0]}]
set corner_y   [expr {$core_y0 + [lindex $corner_block 1]}]

# West: error in, correction out, bin clock and reset, between the corner
# block and the averager banks
set west_region  left:[expr {$corner_y + $macro_gap}]-[expr {$avg1_south - $halo_hard - $macro_gap}]
# South: ring, between the corner block and SCR0
set ring_region  bottom:[expr {$corner_x + 10.0}]-[expr {$scr0_west - $halo_hard - 10.0}]
# South-west corner: references, core reset and test controls
set corner_south bottom:[expr {$core_x0 + 10.0}]-[expr {$corner_x - 10.0}]
set corner_west  left:[expr {$core_y0 + 10.0}]-[expr {$corner_y - 10.0}]

set_io_pin_constraint -pin_names [get_ports {err_* corr_* bin_clk bin_rst_n}] -region $west_region
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region $ring_region
set_io_pin_constraint -pin_names [get_ports {ref_a ref_b rst_n test_mode scan_en}] -region $corner_south
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_out[*]}] -region $corner_west
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -min_distance 2
