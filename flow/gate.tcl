# ============================================================================
# gate.tcl  Stop the flow on a broken placed database
# ============================================================================
# Reads one mode's constraints on the placed database and ends with an error
# on an unmatched name, an unconstrained endpoint, an illegal macro or a
# supply pin on no net. make runs it once for each mode. A copy of the
# func_a constraints with one input delay on a missing port made it stop with
# "constraint matches nothing: [WARNING STA-0366] port 'err_missing' not found".
source flow/config.tcl
set_thread_count $thread_count

set mode  $::env(MODE)
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $build_dir/$stage.odb

set problems {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns about a name that matches nothing, so the warnings are
# caught and counted here.
sta::redirect_string_begin
read_sdc [dict get $sdc_files $mode]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[string match -nocase "*not found*" $line]} {
        lappend problems "constraint matches nothing: $line"
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts $setup_messages
# An endpoint that only a set_max_delay bounds (a synchronizer fed by an
# asynchronous port) is listed as unconstrained, and stands if a bounded path
# reaches it.
set listing ""
foreach line [split $setup_messages "\n"] {
    if {[regexp -nocase {^warning: .*(unconstrained|no clock|combinational loop|generated clock)} $line]} {
        set listing [string tolower [lindex [regexp -inline -nocase {unconstrained|no clock|loop|generated} $line] 0]]
        if {$listing ne "unconstrained"} {
            lappend problems "check_setup: $line"
        }
        continue
    }
    if {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> pin]} {
        set bounded 0
        foreach path [find_timing_paths -to [get_pins $pin]] {
            if {[get_property $path slack] < 1e20} {
                set bounded 1
            }
        }
        # A clock gate whose clock pin carries no clock in this mode gates
        # nothing, so its enable needs no check (ref_b's gate in shift).
        set idle_gate 0
        if {[regexp {^(.*)/GATE$} $pin -> gate]} {
            set idle_gate [expr {[llength [get_property [get_pins $gate/CLK] clocks]] == 0}]
        }
        if {$idle_gate} {
            puts "GATE $mode: $pin gates no clock in this mode"
        } elseif {!$bounded} {
            lappend problems "unconstrained endpoint $pin"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend problems "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend problems "[expr {$open_supplies - 10}] more supply pins are on no net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach problem $problems {
    puts "GATE $mode: $problem"
}
if {[llength $problems]} {
    error "gate: $mode on $stage has [llength $problems] problems"
}
puts "GATE $mode: $stage clean ([llength $macros] macros)"
