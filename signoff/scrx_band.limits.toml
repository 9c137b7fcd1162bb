# scrx_band limits

kind = "block"
kit = "asap7"

# ceiling at twice the 74,000-cell estimate
cells = 148000

[limits]
# band share of the 3% static drop budget; the top holds the other 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_128x64 = 2.0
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

[[goal]]
figure = "bench_symbols_per_20_cycles"
min = 16.0

# outline at 62% utilization (cells, taps and macros over the core) of the frozen RTL's routed band
[[goal]]
figure = "die_area_um2"
max = 34100
