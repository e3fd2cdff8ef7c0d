# ============================================================================
# blc_eco1.toml  Sign-off configuration of release 1.1, the ECO
# ============================================================================
# Release 1.1 is a functional ECO on release 1.0's routed database. Its
# sources are the patched copy under build/eco1, whose design description
# eco/eco1.mk generates.
include  = "signoff/blc.limits.toml"
name     = "blc-eco1"
design   = "build/eco1/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# An earlier database can be judged with -D database=... while working.
[vars]
netlist  = "build/eco1/flow/1_synth.v"
database = "build/eco1/flow/final.odb"
layout   = "build/eco1/flow/final.gds"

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
          "u_settings_fifo.write_pointer[3]_reg", "u_settings_fifo.read_pointer[3]_reg"]
reason = "Gray-coded queue pointers, the top bit being the Gray code's own top bit"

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
from   = ["u_status_sync.held[*]_reg"]
reason = "status held by the core until the ring side acknowledges the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bin_rst_n", "ring_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain that they clear"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# Over 10,000 cells a release leaves IHP's extra rules out; they run on one
# core for most of an hour on this block, so working runs leave them out too.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen layout and ECO targets
# ----------------------------------------------------------------------------
# No cell of release 1.0 moves or goes, and its pins and outline stay. The
# targets come from the ECO plan: 48 planned cells (44 gates and 4 scan
# flops) with room for repair, clock and antenna cells, and about 130 nets
# whose pins change with room for the router's neighbours.
[frozen]
start = "build/flow/final.odb"
keep  = ["placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "nets_rerouted"
max    = 300
