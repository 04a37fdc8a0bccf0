# Aabenraa-ALU tile: limits from the requirements

kind = "block"
kit = "asap7"

# Twice the planned 26,000 instances of one tile
cells = 52000

# The tile's share of the 2.4% that the two levels may drop at the peak workload
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
