# ============================================================================
# nets.tcl  Nets whose pins change between two points of a session
# ============================================================================
# Instance, pin, master, location and orientation of every pin of each net.
# The pin name matters: repair swaps the commutative inputs of a cell that
# stays in place (RSZ-0043), which left two nets open in run s06.
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Nets that changed since the snapshot lose their wires; returns their count
proc release_changed_nets {before} {
    set count 0
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Detailed route of the released nets. The router can stop in its last
# connectivity check on a net whose wire it kept (DRT-0206, run s05); it
# then routes every signal net again on the guides that it has.
proc route_released_nets {drc_report} {
    set route {detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1}
    if {![catch $route message]} return
    puts "route: detailed route stopped ($message), every signal net is routed again"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    eval $route
}
