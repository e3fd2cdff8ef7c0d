# ============================================================================
# blc.toml  Sign-off configuration of the BLC block
# ============================================================================
include = "signoff/blc.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# An earlier database can be judged with -D database=... while working.
[vars]
netlist  = "build/flow/1_synth.v"
database = "build/flow/final.odb"

[files]
synth = "$netlist"
odb   = "$database"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_a"
sdc  = ["constraints/blc_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/blc_func_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blc_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The tester drives scan_in up to 10 ns after the ref_a edge and strobes
# scan_out 10 ns before the next one, which leaves 20 ns of the 40 ns shift
# period for the chain's first and last hops.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"
