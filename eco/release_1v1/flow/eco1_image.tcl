# ============================================================================
# eco1_image.tcl  Instance table for the picture of the ECO'd block
# ============================================================================
# The GUI's highlight commands do not run in a batch session, so the picture
# is drawn by scripts/eco_picture.py from this table.
source flow/config.tcl
source flow/eco1_common.tcl

read_db $build_dir/final.odb

set new [dict create]
foreach inst [eco_cells] {
    dict set new [$inst getName] 1
}
set table [open $report_dir/final_eco1_instances.txt w]
set die [[ord::get_db_block] getDieArea]
puts $table "die blc [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set box  [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : ([dict exists $new [$inst getName]] ? "new" : "cell")}]
    puts $table "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $table
puts "eco1: [dict size $new] new cells in the table"
