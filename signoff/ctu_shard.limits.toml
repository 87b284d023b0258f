# ctu_shard: limits from the Cutbank-CTU requirements

kind = "block"
kit  = "asap7"

# planned size: twice the estimate of 23,000 cells
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# functional clock
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.025]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# Outline from the partition utilization of 52%: standard-cell area over
# the core less the SRAM footprint. With the routed shard's cell area this
# puts the die between about 54% and 49% utilization.
[[goal]]
figure = "die_area_um2"
min    = 20300
max    = 21300
