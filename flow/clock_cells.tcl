# ============================================================================
# clock_cells.tcl  Clock cells, sinks and macros of a database, as a table
# ============================================================================
source flow/config.tcl

set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# One row a clock cell, a clock sink or a macro: kind, name, master, box
# in um, and for a clock cell the number of flops and SRAMs that it drives
# and their centre.
proc box_um {inst} {
    set box [$inst getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {format %.2f [expr {double($value) / $scale}]}]
}

set table [open $report_dir/${stage}_clock_cells.tsv w]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
puts $table [join [list die - - 0 0 [expr {double([$die xMax]) / $scale}] \
    [expr {double([$die yMax]) / $scale}] - - -] \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $table [join [list macro [$inst getName] [$master getName] {*}[box_um $inst] - - -] \t]
        continue
    }
    set driven NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driven [$iterm getNet]
        }
    }
    set clock_input 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_input 1
        }
    }
    if {$driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
        set sinks 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$driven getITerms] {
            if {[$iterm isInputSignal]} {
                set load [[$iterm getInst] getMaster]
                if {[$load isBlock] || [$load isSequential]} {
                    incr sinks
                    lassign [box_um [$iterm getInst]] x0 y0 x1 y1
                    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
                    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
                }
            }
        }
        if {$sinks > 0} {
            set centre [list [format %.2f [expr {$sum_x / $sinks}]] [format %.2f [expr {$sum_y / $sinks}]]]
        } else {
            set centre {- -}
        }
        puts $table [join [list cell [$inst getName] [$master getName] {*}[box_um $inst] $sinks {*}$centre] \t]
    } elseif {$clock_input && [$master isSequential]} {
        puts $table [join [list sink [$inst getName] [$master getName] {*}[box_um $inst] - - -] \t]
    }
}
close $table
