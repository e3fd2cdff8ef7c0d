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
layout   = "build/flow/final.gds"

[files]
synth = "$netlist"
odb   = "$database"
gds   = "$layout"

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

[[mode]]
name = "capture"
sdc  = ["constraints/blc_capture.sdc"]

# Capture runs on the tester's ref_a at the 25 MHz of shift, with the same
# uncertainty (specification, section 10).
[[timing.clock]]
name           = "ref_a"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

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
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]

# In capture the tester also drives the functional inputs on ref_a.
[[timing.port]]
name      = "err_*"
modes     = ["capture"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "ring_in_*"
modes     = ["capture"]
input_ns  = [0.0, 10.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, section 8)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.write_pointer_gray[*]_reg", "u_ingress_fifo.read_pointer_gray[*]_reg",
          "u_ingress_fifo.write_pointer[4]_reg", "u_ingress_fifo.read_pointer[4]_reg",
          "u_egress_fifo.write_pointer_gray[*]_reg", "u_egress_fifo.read_pointer_gray[*]_reg",
          "u_egress_fifo.write_pointer[3]_reg", "u_egress_fifo.read_pointer[3]_reg",
          "u_settings_fifo.write_pointer_gray[*]_reg", "u_settings_fifo.read_pointer_gray[*]_reg",
          "u_settings_fifo.read_pointer[3]_reg"]
reason = "Gray-coded queue pointers, the top bit being the Gray code's own top bit where synthesis merged the two"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_table_reader.epoch[*]_reg"]
reason = "table reader epoch in Gray code, one bit changing at each restart, announced ahead of its first entry"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_control.mute_reg", "u_egress.restart_toggle_reg", "u_ingress.overflow_toggle_reg",
          "u_status_sync.request_reg", "u_status_sync.acknowledge_reg", "core_started_reg"]
reason = "level and toggle signals that change at most once in several cycles of the receiving clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_switch.enable_a_reg"]
to       = ["u_clock_switch.u_request_b_sync.stage_first_reg"]
gated_by = ["u_core.u_control.select_b_reg"]
reason   = "glitch-free clock switch: the other side's enable is fed back, gated by the requested reference"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_switch.enable_b_reg"]
to       = ["u_clock_switch.u_request_a_sync.stage_first_reg"]
gated_by = ["u_core.u_control.select_b_reg"]
reason   = "glitch-free clock switch: the other side's enable is fed back, gated by the requested reference"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_control.select_b_reg"]
to       = ["u_clock_switch.u_request_b_sync.stage_first_reg"]
gated_by = ["u_clock_switch.enable_a_reg"]
reason   = "glitch-free clock switch: the requested reference, gated by the other side's enable"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_control.select_b_reg"]
to       = ["u_clock_switch.u_request_a_sync.stage_first_reg"]
gated_by = ["u_clock_switch.enable_b_reg"]
reason   = "glitch-free clock switch: the requested reference, gated by the other side's enable"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.g_row[*].word[*]_reg", "u_egress_fifo.g_row[*].word[*]_reg",
          "u_settings_fifo.g_row[*].word[*]_reg"]
reason = "queue words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_settings_fifo.row_base[*]_reg"]
reason = "settings queue row base, changed only while the core is in reset and loaded by the core's side only while it cannot pop"

[[crossing]]
scheme = "qualified"
from   = ["u_settings_fifo.row_dropped[*]_reg"]
reason = "settings queue drop marks, set only while the core is in reset and cleared with their row's word, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.lost_epoch[*]_reg"]
reason = "epoch of an alignment loss, loaded with the restart toggle and held until the next loss, read by the core only at the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.held[*]_reg"]
reason = "status held by the core until the ring side acknowledges the synchronized request"

# In test mode the reset ports bypass their synchronizers (specification,
# section 4.1), so capture takes them on this entry, which comes first there.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n", "bin_rst_n", "ring_rst_n"]
reason = "test mode takes each reset from its port past the synchronizer; the tester changes a reset only with ref_a stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bin_rst_n", "ring_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain that they clear"

# ----------------------------------------------------------------------------
# Power workload and release 1.2 targets
# ----------------------------------------------------------------------------
# The workload_a run gives the activity, at ref_a's 8.695 ns period (the
# bench's first clock) over the whole run, as for release 1.1. The targets
# are release 1.2's (specification, section 15): 15% under release 1.1's
# 32.18 mW, with no setup slack given away against its +0.245 ns.
[power]
workload = "test=workload_a,seed=1"

[[goal]]
figure = "power_mw"
max    = 27.3

[[goal]]
figure = "setup_slack_ns"
min    = 0.245

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# Over 10,000 cells a release leaves IHP's extra rules out; they run on one
# core for most of an hour on this block, so working runs leave them out too.
[decks]
extra_rules = false
