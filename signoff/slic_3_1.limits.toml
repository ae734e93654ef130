# Upwelling-SLIC release 3.1 sign-off limits, from the specification
# The compact part's limits, in its die and with its pins, with its standard-cell area recovered.
kind = "block"
kit = "asap7"

# planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 2

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stream and APB budgets
[[timing.port]]
name = "tone_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "chan_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tone_out_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput and latency
[[goal]]
figure = "bench_tones_per_cycle"
min = 2.0

[[goal]]
figure = "bench_tone_latency_cycles"
max = 16

# outline: a die twice as wide as it is high, at most 23,300 um2 (about 64% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 23300

# power on the sustained workload at SS, the specification's SRAM power included: at most 60 mW
[[goal]]
figure = "power_mw"
max = 60.0

# standard cells: the compact part's 6,539.6 um2 less the scan-path hold buffers that chains
# ordered on the clock tree no longer need
[[goal]]
figure = "cell_area_um2"
max = 6350
