# Burst transmit engine, 128 MHz grade: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.5]
against = "pin"

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "tref_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_burst_latency_cycles"
max = 20

[[goal]]
figure = "burst_latency_spread_cycles"
value = "bench_max_burst_latency_cycles - bench_min_burst_latency_cycles"
max = 0

# OUTLINE
# The die is fixed at RTL freeze: 1802.10 x 1441.68 um, 1.25:1, from 54% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 2598000
max = 2598100
