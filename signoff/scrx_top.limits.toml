# scrx_top limits

kind = "block"
kit = "asap7"

# ceiling at twice the top's own 28,000-cell estimate
cells = 56000

[limits]
# top share of the 3% static drop budget; each band holds the other 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "sym*"
modes = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_symbols_per_20_cycles"
min = 16.0

# outline of four bands at 62% utilization, channels of at most 12 um and the south strip
[[goal]]
figure = "die_area_um2"
max = 173500
