# ctu_top: limits from the Cutbank-CTU requirements

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# network lane, against core_clk
[[timing.port]]
name      = "net_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.335]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# host lane, against core_clk
[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.335]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# AXI4-Lite, against axi_clk
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.915]
output_ns = [0.0, 0.915]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# clock, resets and test ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.335]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Throughput and latency from the testbench
# ---------------------------------------------------------------------------

# sustained uniform run: the lower lane's accepted requests per cycle
[[goal]]
figure = "bench_lane_throughput_pct"
min    = 98

# both lanes on one shard: requests per cycle in total
[[goal]]
figure = "bench_shard_throughput_pct"
min    = 98

# uncontended run: acceptance to result valid
[[goal]]
figure = "bench_latency_cycles"
max    = 18

# Outline: four shard outlines at 52% utilization in a row, channels of at
# most 12 um, and the strip below them
[[goal]]
figure = "die_area_um2"
max    = 110000
