# Upwelling-SLIC 1.2 GHz speed grade sign-off limits, from the specification
# The same block, function, outline and neighbours as the 1.0 GHz part, with a 0.833 ns core clock.
kind = "block"
kit = "asap7"

# planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 2

# The specification's SRAM power is given at 1.0 GHz and is almost all switching, so it is scaled
# with the clock: 6 mW and 2 mW become 7.2 mW and 2.4 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 7.2
macro_mw.fakeram7_128x64 = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
# The FFT, the channel estimator and the demodulator are the same blocks as for the 1.0 GHz part,
# so their delays at our ports keep their absolute values.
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

# throughput and latency, in core clock cycles as for the 1.0 GHz part
[[goal]]
figure = "bench_tones_per_cycle"
min = 2.0

[[goal]]
figure = "bench_tone_latency_cycles"
max = 16

# the 1.0 GHz part's outline: a 233.28 x 116.64 um die
[[goal]]
figure = "die_area_um2"
max = 27210
