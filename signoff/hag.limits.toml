# Rangitoto-HAG top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% per rail; a partition has the other 1.5%

[routing]
top_layer = "TopMetal1"            # TopMetal2 carries chip power
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]              # adjacent ADC array
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 4.0]              # timing unit across the die
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.2]              # of the 16 ns AXI clock
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_2"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_store_rate_pct"    # FIGURE store_rate_pct from the workload run
min = 100

[[goal]]
figure = "bench_ro_latency_cycles" # FIGURE ro_latency_cycles, farthest bank
max = 7

[[goal]]
figure = "die_area_um2"            # the whole outline, at most 7 mm2; joined at RTL freeze
max = 7000000
