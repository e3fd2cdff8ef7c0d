# ============================================================================
# synth_units.tcl  Logic cells of each unit, hierarchical synthesis
# ============================================================================
# The flow synthesizes flat, which leaves the cells of combinational logic
# without a unit. This report maps the same RTL with the same cells and ABC
# script but keeps the hierarchy, so each unit's count can be read. Its
# total differs from the flat netlist's by the optimizations across unit
# boundaries. It builds no netlist that the flow uses.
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
read_slang --top $design_top -G TAPS=$taps --ignore-assertions --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design_top
setattr -set keep 1 t:sg13g2_*

# ----------------------------------------------------------------------------
# Synthesis with hierarchy
# ----------------------------------------------------------------------------
synth -top $design_top -run coarse:fine
synth -top $design_top -run fine:check -noabc
opt_clean -purge

set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib_slow {*}$dont_use
opt
setundef -zero
abc -script $build_dir/abc.script -liberty $cell_lib_slow {*}$dont_use \
    -constr $build_dir/abc.constr -D $synth_clock_ps
opt_clean -purge

# ----------------------------------------------------------------------------
# Count without buffers and ties
# ----------------------------------------------------------------------------
# Buffers and ties are removed only for this count, as in the flat report.
delete t:sg13g2_buf_* t:sg13g2_tie*
set lib_args [list -liberty $cell_lib_slow]
foreach lib $sram_libs_slow {
    lappend lib_args -liberty $lib
}
tee -o $report_dir/synth_units.txt stat -top $design_top {*}$lib_args
