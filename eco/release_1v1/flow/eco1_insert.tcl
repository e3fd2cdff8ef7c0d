# ============================================================================
# eco1_insert.tcl  Release 1.1 cells inserted into release 1.0's layout
# ============================================================================
# Starts from release 1.0's routed database. Inserts the mapped ECO logic and
# the four new registers, places them in free sites with every 1.0 cell
# fixed, clocks them from ungated leaves of their siblings' trees and
# stitches them into the scan chains. A database is written after each step.
source flow/config.tcl
source flow/eco1_common.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $::env(INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set logic_netlist $build_dir/eco1_logic.v
write_release_cells $build_dir/eco1_release_cells.txt

# ----------------------------------------------------------------------------
# Release 1.0 cells fixed
# ----------------------------------------------------------------------------
set release_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus FIRM
        lappend release_cells $inst
    }
}
puts "eco1: [llength $release_cells] release 1.0 cells fixed"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each input of the ECO logic is the output net of a 1.0 register or port.
# A sibling's D multiplexer gives the select of the held and ring copies.
set taps [dict create]
proc tap_output {port instance pin} {
    set inst [find_instance $instance]
    dict set ::taps $port [[$inst findITerm $pin] getNet]
}
tap_output table_write    u_core.table_write_reg                  Q
tap_output command_valid  u_core.u_settings.command_valid_reg     Q
tap_output command_data_9 {u_core.u_settings.command_data[9]_reg} Q
for {set bit 0} {$bit < 16} {incr bit} {
    tap_output "result\[$bit\]"         "u_core.u_backward_pass.result\[$bit\]_reg"         Q
    tap_output "result_held_re\[$bit\]" "u_core.u_backward_pass.result_held_re\[$bit\]_reg" Q
}
for {set bit 0} {$bit < 10} {incr bit} {
    tap_output "command_address\[$bit\]" "u_core.u_settings.command_address\[$bit\]_reg" Q
    tap_output "request_address\[$bit\]" "u_ring_client.request_address\[$bit\]_reg"    Q
}
foreach bit {11 13 14 15} {
    tap_output "input_data\[$bit\]" "u_ring_client.input_data\[$bit\]_reg" Q
}
tap_output input_frame     u_ring_client.input_frame_reg     Q
tap_output request_pending u_ring_client.request_pending_reg Q
tap_output request_write   u_ring_client.request_write_reg   Q
dict set taps ring_in_frame [[$block findBTerm ring_in_frame] getNet]

# Select of a sibling's load multiplexer, 1 keeping the register's own Q
proc keep_select {register} {
    set inst   [find_instance $register]
    set own    [[$inst findITerm Q] getNet]
    set driver [net_driver [[$inst findITerm D] getNet]]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_mux2_* [$master getName]]} {
        error "eco1: $register D is driven by [$master getName], not a multiplexer"
    }
    set mux  [$driver getInst]
    set kept [tree_root [[$mux findITerm A1] getNet]]
    if {$kept ne $own} {
        error "eco1: A1 of [$mux getName] is not $register's own Q"
    }
    return [[$mux findITerm S] getNet]
}
dict set taps held_keep [keep_select {u_status_sync.held[40]_reg}]
dict set taps ring_keep [keep_select {u_status_sync.ring_status[40]_reg}]

# 1.0's next state of output_data[9] becomes an input of the OR
set output_data [find_instance {u_ring_client.output_data[9]_reg}]
dict set taps output_data_9_release_1v0 [[$output_data findITerm D] getNet]

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Names as the patched RTL synthesizes them; each takes its sibling's reset
# and clock tree. Scan data and enable are connected in the scan step.
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set registers {
    {u_core.u_control.clipped_seen_reg}    u_core.u_control.realigned_seen_reg   u_core.u_control.clipped_seen    clipped_seen_next
    {u_core.u_control.status\[9\]_reg}     {u_core.u_control.status[8]_reg}      {u_core.u_control.status\[9\]}   status_9_next
    {u_status_sync.held\[41\]_reg}         {u_status_sync.held[40]_reg}          {u_status_sync.held\[41\]}       held_41_next
    {u_status_sync.ring_status\[41\]_reg}  {u_status_sync.ring_status[40]_reg}   {u_status_sync.ring_status\[41\]} ring_status_41_next
}
set new_registers {}
foreach {name sibling output next} $registers {
    set sibling_inst [find_instance $sibling]
    set inst [odb::dbInst_create $block $scan_flop $name]
    set q    [odb::dbNet_create $block $output]
    [$inst findITerm Q] connect $q
    lassign [$sibling_inst getLocation] x y
    $inst setLocation $x $y
    $inst setOrient [$sibling_inst getOrient]
    $inst setPlacementStatus PLACED
    dict set ::eco_siblings $name $sibling_inst
    lappend ::eco_new_names $name
    lappend new_registers $inst
}
dict set taps clipped_seen   [net_of_register u_core.u_control.clipped_seen_reg Q]
dict set taps status_9       [net_of_register {u_core.u_control.status\[9\]_reg} Q]
dict set taps held_41        [net_of_register {u_status_sync.held\[41\]_reg} Q]
dict set taps ring_status_41 [net_of_register {u_status_sync.ring_status\[41\]_reg} Q]

# status[9] copies clipped_seen with no logic between
set status_9 [find_instance {u_core.u_control.status\[9\]_reg}]

# ----------------------------------------------------------------------------
# ECO logic
# ----------------------------------------------------------------------------
set logic [read_mapped_netlist $logic_netlist]
set outputs {clipped_seen_next held_41_next ring_status_41_next output_data_9_next}
set logic_nets [dict create]
foreach output $outputs {
    dict set logic_nets $output [odb::dbNet_create $block eco1_$output]
}
set logic_cells {}
set tap_loads [dict create]
foreach {cell master pins} $logic {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_cell_[string trim $cell _]]
    lappend logic_cells $inst
    lappend ::eco_new_names [$inst getName]
    foreach {pin net} $pins {
        if {[dict exists $taps $net]} {
            dict lappend tap_loads $net [$inst findITerm $pin]
            continue
        }
        if {![dict exists $logic_nets $net]} {
            dict set logic_nets $net [odb::dbNet_create $block eco1_net_[string trim $net _]]
        }
        [$inst findITerm $pin] connect [dict get $logic_nets $net]
    }
}
puts "eco1: [llength $logic_cells] logic cells from $logic_netlist"

# Register D pins
[[find_instance u_core.u_control.clipped_seen_reg] findITerm D] connect [dict get $logic_nets clipped_seen_next]
[$status_9 findITerm D] connect [dict get $taps clipped_seen]
[[find_instance {u_status_sync.held\[41\]_reg}] findITerm D] connect [dict get $logic_nets held_41_next]
[[find_instance {u_status_sync.ring_status\[41\]_reg}] findITerm D] connect [dict get $logic_nets ring_status_41_next]
[$output_data findITerm D] disconnect
[$output_data findITerm D] connect [dict get $logic_nets output_data_9_next]

# ----------------------------------------------------------------------------
# Start locations
# ----------------------------------------------------------------------------
# Each logic cell starts at the centre of what it connects: the drivers of
# its taps and the new cells and registers on its other nets, taken over a
# few rounds so that cells between other new cells settle too.
set tap_points [dict create]
dict for {port iterms} $tap_loads {
    set point [net_driver_location [dict get $taps $port]]
    foreach iterm $iterms {
        dict lappend tap_points [[$iterm getInst] getName] $point
    }
}
set located $new_registers
for {set round 0} {$round < 8} {incr round} {
    foreach inst $logic_cells {
        set points {}
        if {[dict exists $tap_points [$inst getName]]} {
            set points [dict get $tap_points [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] eq "NONE" && $neighbour ni $located} continue
                lappend points [$neighbour getLocation]
            }
        }
        set_centre $inst $points
        lappend located $inst
    }
}
foreach inst $logic_cells {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Tap loads, reset and clock
# ----------------------------------------------------------------------------
# Every new load joins the branch of its net's buffer tree nearest to it
# that has a free load under the fanout limit.
dict for {port iterms} $tap_loads {
    foreach iterm $iterms {
        attach_load [dict get $taps $port] $iterm
    }
}
foreach inst $new_registers {
    set sibling [dict get $::eco_siblings [$inst getName]]
    attach_load [[$sibling findITerm RESET_B] getNet] [$inst findITerm RESET_B] tree
    attach_clock [[$sibling findITerm CLK] getNet] [$inst findITerm CLK]
}

check_fanout $block
write_db $build_dir/eco1_1_insert.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set new_cells [concat $new_registers $logic_cells $::eco_buffers]
set removed [place_in_gaps $new_cells]
puts "eco1: $removed fillers removed under [llength $new_cells] new cells"
check_placement -verbose
report_displacement $new_cells
filler_placement $fill_cells
global_connect
write_db $build_dir/eco1_2_place.odb

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
stitch_scan $new_registers
report_scan_chains $report_dir/eco1_scan_chains.txt
check_fanout $block
write_db $build_dir/eco1_3_scan.odb
