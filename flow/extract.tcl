# ============================================================================
# extract.tcl  Corner parasitics of a routed database
# ============================================================================
source flow/config.tcl
source flow/parasitics.tcl
set_thread_count $thread_count

set input $::env(INPUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$input.odb
write_corner_spefs $report_dir/$input
