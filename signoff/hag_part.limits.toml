# Rangitoto-HAG channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                      # twice the partition estimate of 25,000

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
