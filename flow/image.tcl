# ============================================================================
# image.tcl  Picture of the placed BLC block
# ============================================================================
source flow/config.tcl

read_db $build_dir/5_place.odb

# Supply shapes would cover the cells, so only instances and pins are drawn.
set hidden {}
foreach control {Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5
                 Layers/TopMetal1 Layers/TopMetal2} {
    lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden $report_dir/5_place.png
exit
