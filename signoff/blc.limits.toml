# BLC block: sign-off limits from the hand-off sheet and the plan's fixed names
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the estimate of about 31,000 cells

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer = "Metal5"                 # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "ref_a"
modes = ["func_a", "func_b"]
period_ns = 8.695                    # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "ref_b"
modes = ["func_a", "func_b"]
period_ns = 11.363                   # 88 MHz
uncertainty_ns = [0.05, 0.341]

[[timing.clock]]
name = "core_clk"
modes = ["func_a"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "core_clk"
modes = ["func_b"]
period_ns = 11.363
uncertainty_ns = [0.05, 0.341]

[[timing.clock]]
name = "bin_clk"
modes = ["func_a"]
period_ns = 17.391                   # 57.5 MHz
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = "bin_clk"
modes = ["func_b"]
period_ns = 22.727                   # 44 MHz
uncertainty_ns = [0.05, 0.682]

[[timing.clock]]
name = "ring_clk"
modes = ["func_a", "func_b"]
period_ns = 50.0                     # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ref_a"
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# West interface, source-synchronous with bin_clk at the pin
[[timing.port]]
name = "err_*"
modes = ["func_a"]
input_ns = [0.8, 7.0]
against = "pin"

[[timing.port]]
name = "err_*"
modes = ["func_b"]
input_ns = [0.8, 9.1]
against = "pin"

[[timing.port]]
name = "corr_*"
modes = ["func_a"]
output_ns = [-0.8, 7.0]              # neighbour hold 0.8 ns
against = "pin"

[[timing.port]]
name = "corr_*"
modes = ["func_b"]
output_ns = [-0.8, 9.1]
against = "pin"

# South interface, ring
[[timing.port]]
name = "ring_in_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func_a", "func_b"]
output_ns = [0.0, 22.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and table latency from the bench's FIGURE lines
[[goal]]
figure = "bench_core_cycles_per_bin_a"
max = 2.0

[[goal]]
figure = "bench_core_cycles_per_bin_b"
max = 2.0

[[goal]]
figure = "bench_table_live_turns"
max = 3

# Outline at RTL freeze: 52% starting utilization, 1.5:1, about 2,005 x 1,346 um
[[goal]]
figure = "die_area_um2"
max = 2700000
