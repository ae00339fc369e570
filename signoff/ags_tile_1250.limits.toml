# YUCCA-AGS tile, 1.25 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

# 1.0% of the 3% static drop budget; the top holds the other 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1.25 GHz; uncertainty as at 1.125 GHz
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

# the same outline as at 1.125 GHz
[[goal]]
figure = "die_area_um2"
max = 8250
