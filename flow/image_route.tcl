# ============================================================================
# image_route.tcl  Picture of the routed BLC block
# ============================================================================
source flow/config.tcl

read_db $build_dir/final.odb

# Fill cells and wiring would cover the logic, so only the placed cells
# and the macros are drawn.
set hidden {}
foreach control {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5
                 Layers/TopMetal1 Layers/TopMetal2 "Instances/Physical/Fill cell"} {
    lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden $report_dir/final.png
exit
