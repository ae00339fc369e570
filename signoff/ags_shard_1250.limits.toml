# YUCCA-AGS shard top level, 1.25 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# the hand-off sheet's estimate of 16,000 cells of its own; ceiling at twice that
cells = 32000

# 2.0% of the 3% static drop budget; each tile holds the other 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 6 mW per SRAM at 1.125 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 6.7

# core clock at 1.25 GHz, the AXI clock divided by 2; uncertainty as at 1.125 GHz
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the hand-off sheet's port budgets scaled with the period (0.9 of 1.125 GHz's)
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["load_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one remote block every 2,048 cycles at 8 lanes
[[goal]]
figure = "bench_block_cycles"
max = 2048

# the same outline as at 1.125 GHz
[[goal]]
figure = "die_area_um2"
max = 154500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3
