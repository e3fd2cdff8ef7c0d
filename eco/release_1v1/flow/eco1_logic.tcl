# ============================================================================
# eco1_logic.tcl  Cell mapping of the release 1.1 ECO logic
# ============================================================================
yosys -import
source flow/config.tcl

read_liberty -lib -overwrite $cell_lib_slow
read_slang --top blc_eco1_logic eco/blc_eco1_logic.sv
hierarchy -check -top blc_eco1_logic

# ----------------------------------------------------------------------------
# Area mapping
# ----------------------------------------------------------------------------
# The ECO logic is off the critical paths and goes into free sites of a
# routed block, so ABC maps it for area. The delay script of the main
# synthesis gave 100 cells for the same logic, this one 44.
synth -top blc_eco1_logic -flatten
set dont_use {}
foreach cell $synth_dont_use {
    lappend dont_use -dont_use $cell
}
set abc_script $build_dir/eco1_logic.abc
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -a\ntopo\nstime -c"
close $handle
abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $report_dir/eco1_logic_stat.txt stat -liberty $cell_lib_slow
write_verilog -noattr -noexpr -nohex -nodec $build_dir/eco1_logic.v
