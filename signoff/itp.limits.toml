# FEALE-ITP limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "itlb_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# fill bus, both edges
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# south edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# west edge
[[timing.port]]
name = "redirect_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput, from the sustained workload
[[goal]]
figure = "bench_crossing_rate_permille"
min = 1000

[[goal]]
figure = "bench_lookup_rate_permille"
min = 1000

# outline: 53% starting utilization, aspect 1.5. Release 1.2's die is 213.678 x 143.910 um
# (30,750 um2); the ceiling leaves room for a spare-cell fabric of up to about 6% of the cell area.
[[goal]]
figure = "die_area_um2"
max = 31500
