# YUCCA-AGS shard top level: limits from the specification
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

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["load_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one remote block every 2,048 cycles at 8 lanes
[[goal]]
figure = "bench_block_cycles"
max = 2048

# outline at RTL freeze: eight tiles whose cores are sized at 58% utilization,
# 72.7 x 113.3 um each, in one row with 10 um channels and 15 um end columns,
# over a 108 um strip that holds the portrait SRAMs and the top's logic
# (681.8 x 226.4 um)
[[goal]]
figure = "die_area_um2"
max = 154500

# the full outline about 3:1, wide along the row
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.7
max = 3.3
