# ============================================================================
# netlist.tcl  Flat word-level netlist of the RTL for the reset check
# ============================================================================
yosys -import
source flow/config.tcl

read_liberty -lib -overwrite $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty -lib -overwrite $lib
}

read_slang --top $design_top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Registers stay as written: no constant folding across them, no merging.
yosys proc
flatten
memory
opt_clean

write_json $::env(NETLIST)
