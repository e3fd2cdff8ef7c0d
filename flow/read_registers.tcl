# ============================================================================
# read_registers.tcl  SRAM read registers against their macro pins
# ============================================================================
# Prints one "MACRO" line for each SRAM with the distance from each A_DOUT
# pin to the read register that it feeds, and how many outputs reach their
# register through buffers. An output that drives nothing is counted as
# unused: synthesis removes the read registers of bits that no logic reads.
# Reads the database named by STAGE.
source flow/config.tcl

set stage  $::env(STAGE)
set output $report_dir/${stage}_read_registers.txt

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$stage.odb
set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a net through buffers to the first register data pin, and returns
# that pin with the number of buffers passed.
proc register_pin {net} {
    set buffers 0
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} { return unused }
    while {$net ne "NULL"} {
        set next "NULL"
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} continue
            if {[[$load getMTerm] getName] eq "D"} { return [list $load $buffers] }
            if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
        incr buffers
    }
    return ""
}

set handle [open $output w]
proc report {line} {
    puts $line
    puts $::handle $line
}
report "# SRAM read registers at $stage: Manhattan distance from A_DOUT pin to register D pin (um)"
report [format "#      %-24s %5s %6s %8s %8s %8s %8s" macro pins unused buffered nearest mean farthest]
set all_distances {}
set all_buffered  0
set all_unused    0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set distances {}
    set buffered 0
    set unused   0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set found [register_pin [$iterm getNet]]
        if {$found eq "unused"} {
            incr unused
            continue
        }
        if {$found eq ""} {
            report "ERROR no read register found for [$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign $found pin buffers
        if {$buffers > 0} { incr buffered }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        lassign [centre [$pin getBBox]] d_x d_y
        lappend distances [expr {(abs($pin_x - $d_x) + abs($pin_y - $d_y)) / $micron}]
    }
    set distances [lsort -real $distances]
    set sum 0.0
    foreach distance $distances { set sum [expr {$sum + $distance}] }
    report [format "MACRO  %-24s %5d %6d %8d %8.1f %8.1f %8.1f" [string map {.u_macro ""} [$inst getName]] \
        [llength $distances] $unused $buffered [lindex $distances 0] [expr {$sum / [llength $distances]}] [lindex $distances end]]
    lappend all_distances {*}$distances
    incr all_buffered $buffered
    incr all_unused   $unused
}
set all_distances [lsort -real $all_distances]
set sum 0.0
foreach distance $all_distances { set sum [expr {$sum + $distance}] }
report [format "TOTAL  %-24s %5d %6d %8d %8.1f %8.1f %8.1f" all [llength $all_distances] $all_unused $all_buffered \
    [lindex $all_distances 0] [expr {$sum / [llength $all_distances]}] [lindex $all_distances end]]
close $handle
