# ============================================================================
# synth.tcl  Yosys synthesis of the BLC block to sg13g2
# ============================================================================
yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set taps      $::env(TAPS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty -lib -overwrite $lib
}

read_slang --top $design_top -G TAPS=$taps --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_top

# The clock gates, clock muxes and the switch's OR gate are kit cells in the
# RTL; keeping them stops the mapper from rebuilding the clock paths.
select -set kit_cells {t:sg13g2_*}
setattr -set keep 1 @kit_cells
select -clear

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
yosys proc

# A register that drives a port of its module would take the name of the
# net outside once nets merge; marking the register's own wire, which
# read_slang names in each driver cell, keeps the RTL name.
set registers [tee -q -s result.string select -list \
    {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} \
    {t:$dffsr} {t:$dffsre} {t:$aldff} {t:$aldffe}]
foreach cell [split [string trim $registers] "\n"] {
    if {[regexp {^[^/]+/\$driver\$(.+)$} $cell -> register]} {
        setattr -set register_name 1 w:[string map {[ ? ] ?} $register]
    }
}

synth -top $design_top -flatten -run coarse:fine
synth -top $design_top -run fine:check -noabc
opt_clean -purge

# One flop per register bit, named after it
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*SR*} {t:$_DLATCH*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Cells kept out of mapping
set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}

# Flops
dfflibmap -liberty $cell_lib_slow {*}$dont_use
opt

setundef -zero

# Delay-oriented mapping without ABC's own buffering; the floorplan removes
# any buffers that remain, and repair_design sizes the nets after placement.
set abc_script $build_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle

set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $synth_abc_driver\nset_load $synth_abc_load_ff"
close $handle

abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use \
    -constr $abc_constraints -D $synth_clock_ps

# Netlist clean-up and constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set lib_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
    lappend lib_args -liberty $lib
}
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

# Logic cells, without buffers and ties
tee -o $report_dir/synth_logic.txt stat {*}$lib_args \
    t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
